a0-5: the A0 netlist of a0-2 routed with the macro clock buffers, the stacked-macro gap and the slew margin
=======================================================================================================

Commit 0eb7263, built from a clean clone with ``make grt THREADS=8`` and
``make final THREADS=6``. The RTL is that of a0-2. New against a0-2: each
fakeram clock pin on a leaf-level buffer of its own, stacked macros 4.32 um
apart, repair after the tree and at global route 20% under the slew limits,
and the scan-port bounds with ``-ignore_clock_latency``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - WNS
     - TNS
     - worst hold
     - area
   * - placement
     - 9 min
     - -8.5 ps
     - -212 ps
     - +20.4 ps
     - 35,443 um2 (53%)
   * - clock tree
     - 16 min
     - -81.5 ps
     - -619 ps
     - -10.5 ps
     - 36,729 um2 (55%)
   * - global route
     - 19 min
     - -66.3 ps
     - -1,843 ps
     - -0.1 ps
     - 36,813 um2 (55%), no overflow
   * - detailed route
     - 59 min
     - 
     - 
     - 
     - 0 violations after the 4th iteration
   * - final (extracted)
     - 
     - -17.8 ps
     - -78 ps
     - -10.2 ps
     - 36,813 um2

The hold repair after the tree inserted 12,314 buffers and the one at global
route 601 more. Nearly all of them sit on scan paths (``Q`` to ``SI``), where
neighbours of a chain hang on leaves up to 125 ps apart (``report_clock_skew``
after the tree).

Scan-port bound
---------------

The worst setup endpoint after the tree and at global route was the first
flop of a chain, fed from ``scan_in[0]`` (``report_checks`` on ``6_cts.odb``)::

     452.3 ^ _187155_/CLK (SDFHx1_ASAP7_75t_R)
     352.8  805.1 v input external delay
            1024.1   data arrival time
     980.0  980.0   max_delay
            -78.6   slack (VIOLATED)

The functional scan inputs kept a -max port delay of 36% of the period,
counted from the reference register's clock arrival. Under a
``set_max_delay -ignore_clock_latency`` of one period that arrival still
counts, so only about 180 ps were left for the wire from the port to the
flop. Commit 81861f4 sets the functional scan-port delays to zero, which the
bound then measures from the reference arrival alone. On the same database
the path then met by 274 ps.

Detailed route
--------------

The stacked macros' gap removed the four spacing markers that held a0-2 for
14 iterations. The router reached 0 violations after the 4th iteration::

    [INFO DRT-0199]   Number of violations = 29151.     (0th, 24 min)
    [INFO DRT-0199]   Number of violations = 2442.      (1st, 24 min)
    [INFO DRT-0199]   Number of violations = 1229.      (2nd, 8 min)
    [INFO DRT-0199]   Number of violations = 7.         (3rd, 3 min)
    [INFO DRT-0199]   Number of violations = 0.         (4th)
    [INFO DRT-0267] cpu time = 05:34:41, elapsed time = 00:59:06, memory = 38994.87 (MB), peak = 41269.58 (MB)

The route took 59 minutes at 6 threads against 2 h 12 min at 8 threads in
a0-2. Memory rose from 2.5 GB to 38.5 GB within the 0th iteration and stayed
there, so a detailed route, the ECO's included, cannot share the machine with
another large run.

Final timing and slew
---------------------

Setup at SS missed by 17.8 ps, all at the reorder contexts'
``prepend_csum``, ``prepend_range`` and ``prepend_bytes`` from
``f3_from_held[1]``. Six pins exceeded the slew limit, against 29 in a0-2,
all on two nets of the payload buffer's scan path (worst 358.7 ps against
320 ps). Hold at FF missed by 10.2 ps at the first flop of chain 6, fed from
``scan_in[6]`` through its port buffer only, which the flow's hold repair left
at -0.1 ps (RSZ-0064).

The project's clock check on the extracted database passed at SS and FF:
insertion mean 374.3 ps and maximum 442.4 ps at SS, port skew of mac_rx
29.2 ps and dma_rx 25.7 ps at SS, within the 30 ps target.

ECO stage trial
---------------

The route-free ECO stage was first run on this database from commit ecf6c5a.
It stopped at its first swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

A swapped cell marks its nets for the global router, whose grid is not built
on a database read from disk. Commit 79bbc69 routes the nets globally once
before any swap. The stage then ran through::

    eco: before: setup WNS -17.8 ps, TNS -103.8 ps, 26 failing endpoints; hold WNS -7.4 ps
    eco: after:  setup WNS -5.9 ps, TNS -27.0 ps, 12 failing endpoints; hold WNS -7.4 ps

The hold miss is the ``scan_in[6]`` path, which has no LVT cell to swap. The
stage's figures read the constraints after the parasitics, as sign-off does,
so they differ from the final stage's of the same database.

Partial sign-off run
--------------------

``signoff run signoff/foe.toml --only lock,routing,drc,clocks,electrical,rtl,slack``
at 4 jobs, in the clone of commit 0eb7263, whose functional scan-port delays
were still 36% of the period. It was stopped during its routing check, to
free memory for the detailed route of a0-6, so routing and clocks gave no
verdict. The checks that ended::

    OPEN  rtl          5 of 6 items passed, 555 s
    FAIL  drc          3 of 4 items passed, 2293 s
            fail pending/rule/M4.S.2: nothing fails under the pending row foe:drc:rule/M4.S.2: remove the row
    OPEN  electrical   11 of 13 items passed, 2396 s
            fail slew/func/SS: 6 pins over; worst u_payload_buffer.bank_wdata[1][176]$_DFFE_PP_/SI 0.3587 ns (at most 0.32)
    FAIL  slack        40 of 46 items passed, 2398 s
            fail hold/func/TT: -0.003297 ns (at least 0), scan_in[6] to u_flow_table.u_contexts.g_context[0].context_reg[76]$_DFFE_PP_/SI
            fail pending/hold/shift/SS: nothing fails under the pending row foe:slack:hold/shift/SS: remove the row
            fail setup/func/SS: -0.017834 ns (at least 0), u_flow_table.f3_from_held[1]$_DFF_P_/QN to u_flow_table.u_contexts.prepend_csum[1]$_DFFE_PP_/D; 26 of 43772 endpoints miss, by 0.1012 ns in all
            fail hold/func/FF: -0.006938 ns (at least 0), scan_in[6] to u_flow_table.u_contexts.g_context[0].context_reg[76]$_DFFE_PP_/SI; 7 of 43764 endpoints miss, by 0.01448 ns in all

Every DRC rule passed, so the M4.S.2 markers of a0-2 are gone with the empty
fakeram cells, and the bridge's shift-mode crossings no longer miss hold. Both
rows are out of signoff/pending. The ``rtl`` check's 1,661 registers are traced
to two synthesis steps in doc/verification.rst.

.. list-table::
   :header-rows: 1

   * - item
     - a0-2
     - a0-5
   * - setup at SS
     - -36.7 ps, 25 endpoints
     - -17.8 ps, 26 endpoints
   * - hold at FF, func
     - -5.8 ps
     - -6.9 ps
   * - hold in shift
     - -141 ps at SS, 48 endpoints
     - -6.9 ps at FF, scan_in paths only
   * - pins over the slew limit
     - 29
     - 6
   * - DRC markers
     - 68 (M4.S.2)
     - 0
   * - router violations
     - 4
     - 0
   * - detailed route
     - 2 h 12 min, 8 threads
     - 59 min, 6 threads
