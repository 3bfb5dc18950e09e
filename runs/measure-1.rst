measure-1: hold buffers of A0 by class, and the hold endpoints before the tree stage's repair
=============================================================================================

The figures come from ``make b0`` at commit 7b21eb5, the release 1.0 flow,
on an empty build folder, measured with ``scripts/hold_buffers.tcl`` and
``scripts/hold_endpoints.tcl`` (both with ``scripts/hold_classes.tcl``),
which are new beside this record. The build reached the global route
database. Its detailed route was stopped at the first optimization iteration
(``make: *** [Makefile:68: build/flow/8_route.odb] Terminated``, at 40.9 GB),
so there is no final database of A0 or B0 in this run, and the power by group
and the gap between the placement estimate and extraction were not measured.

The tree stage repeated release 1.0 (runs/release-1) to the buffer::

    [INFO RSZ-0046] Found 5934 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -49.800 | -43419.883 | u_rx_parser.port_beat[229]$_DFF_P_/D
        final |       0 |   13608 |            0 |    +2.8% |  20.000 |   0.000 | u_flow_table.hold_slot[131]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 13608 hold buffers.

and the global route stage added 256 more (``Found 254 endpoints with hold
violations``, ``Inserted 256 hold buffers``).

Names
-----

``repair_timing -hold`` names each buffer ``hold<N>``. The tree database
``6_cts.odb`` holds 13,913 instances that ``6_cts_tree.odb`` does not. Of
these, 13,608 are ``hold<N>``, all ``BUFx2_ASAP7_75t_R``, and the rest are the
repair's ``wire<N>``, ``load_slew<N>``, ``rebuffer<N>`` and ``clone<N>``.
No instance was removed. The pattern must be anchored (``^hold[0-9]+$``),
since the second stages of the reset synchronizers are registers named
``u_*_reset_sync.hold``. The ECO stages use the same command, and the ECO
replay keeps the names. BUFx2 is the smallest buffer left by the don't-use
list, which also takes out the delay cells HB1xp67 to HB4xp67. At global
route six of the buffers were swapped to ``BUFx2_ASAP7_75t_L`` by the setup
repair.

Each buffer is followed through further hold buffers to the pins that it
drives. Where it drives a gate, every timing endpoint behind the gate is
served, and the buffer counts at the served endpoint with the least hold
slack at FF, with scan_en free. A first count by the class that most of a
buffer's served endpoints share put 2,494 buffers under flop to flop, nearly
all of them in front of gates that feed a macro pin as well as flops.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - tree stage (``6_cts``)
     - after global route (``7_grt``)
     - endpoints with buffers (``6_cts``)
     - buffers per endpoint, mean and max
   * - scan link (SI pin, or a lockup latch's D)
     - 3,183
     - 3,407
     - 2,483
     - 1.28, 4
   * - flop to flop
     - 20
     - 28
     - 18
     - 1.11, 2
   * - port register
     - 3,393
     - 3,398
     - 1,004
     - 3.38, 6
   * - macro pin
     - 7,012
     - 7,031
     - 2,025
     - 3.46, 5
   * - other
     - 0
     - 0
     - 0
     -
   * - all
     - 13,608
     - 13,864
     - 5,530
     - 2.46, 6

The port-register buffers are at the ``mac_rx`` registers (1,705 after global
route, in ``u_rx_parser``) and the ``dma_tx`` registers (1,688, in
``u_segmenter``), with 3 at ``dma_rx_tready`` and 2 at ``mac_tx_tready``.
Of the 256 buffers of the global route stage, 224 are scan links. The 13,864
buffers take 1,011 um2 (2.7% of the 36,934 um2 of cells) and are 11% of the
placed cells.

By unit, after global route:

.. list-table::
   :header-rows: 1

   * - unit
     - scan link
     - flop to flop
     - port register
     - macro pin
     - all
   * - ``u_apb_regs``
     - 141
     - 0
     - 0
     - 0
     - 141
   * - ``u_buffer_manager``
     - 48
     - 0
     - 0
     - 224
     - 272
   * - ``u_core_reset_sync``
     - 0
     - 2
     - 0
     - 0
     - 2
   * - ``u_flow_table``
     - 934
     - 23
     - 0
     - 950
     - 1,907
   * - ``u_payload_buffer``
     - 101
     - 2
     - 0
     - 4,155
     - 4,258
   * - ``u_readout``
     - 1,172
     - 0
     - 3
     - 0
     - 1,175
   * - ``u_rx_parser``
     - 620
     - 0
     - 1,705
     - 0
     - 2,325
   * - ``u_segmenter``
     - 391
     - 1
     - 1,690
     - 1,702
     - 3,784

Endpoints before the repair
---------------------------

``scripts/hold_endpoints.tcl`` read ``6_cts_tree.odb`` with the tree stage's
wire values and constraints and estimated the parasitics from placement. It
took 3 min 22 s at 4 threads and 2.2 GB. It finds 5,927 endpoints under the
20 ps margin at FF, against the 5,934 of the stage, which repairs after its
slew and setup repair. Slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - under 0
     - 0 to 8
     - 8 to 14
     - 14 to 20
     - worst
   * - scan link
     - 2,886
     - 228
     - 370
     - 711
     - 1,577
     - -14.9
   * - flop to flop
     - 18
     - 0
     - 1
     - 1
     - 16
     - +1.9
   * - port register
     - 1,004
     - 1,003
     - 1
     - 0
     - 0
     - -45.8
   * - macro pin
     - 2,019
     - 1,715
     - 207
     - 69
     - 28
     - -27.6
   * - all
     - 5,927
     - 2,946
     - 579
     - 781
     - 1,621
     -

With scan_en free the table is the same, because the SI pin of the kit's
SDFHx1 has a hold check without a condition beside those conditioned on SE,
so the timer checks the scan links in func mode too. The repair therefore
sees the shift paths whichever way scan_en is set.

The worst path of each class shows its cause (``report_checks -path_delay min
-corner FF``, placement estimate):

- Macro pins. The fakeram Liberty has a flat hold time of 50 ps on every
  input, and the macro's clock pin, on a buffer of its own, is clocked
  42 ps after the register that launches its write data::

      50.0  347.8   library hold time
     -27.6   slack (VIOLATED)

  Every macro-pin buffer answers to the model's hold time, and the
  integration notes (SRAM layout) count every figure that rests on the
  macros' timing as an estimate.
- Port registers. The input delays are 0 at the mean clock arrival, and the
  path from ``mac_rx_tdata[195]`` to its register is one input buffer of
  11.7 ps, while the register on the ``mac_rx`` subtree is clocked 48.2 ps
  after the reference pin at FF. A port register fails as soon as its clock
  comes later than the reference by more than the input buffer's delay less
  its hold time and the uncertainty, and 1,003 of the 1,004 port-register
  endpoints under the margin are under 0.
- Scan links. The worst link, ``u_rx_parser.skid[1][20]`` to
  ``u_rx_parser.port_beat[20]/SI``, joins a flop of the main tree to one of
  the ``mac_rx`` subtree, clocked 57.4 ps apart, with nothing between QN and
  SI. The chains are stitched by location before the tree exists, so a link
  can join flops on far leaves.

After the tree stage's repair, with placement estimates and scan_en free, the
served endpoints read (``hold_buffers.tcl`` on ``6_cts.odb`` with
``SPEF=placement``, in ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints served
     - worst
     - median
   * - scan link
     - 3,003
     - +19.8
     - +29.4
   * - flop to flop
     - 2,217
     - +24.0
     - +74.5
   * - port register
     - 1,385
     - +18.3
     - +33.8
   * - macro pin
     - 2,054
     - +6.0
     - +26.8

The repair's own table ends at +20.000 ps, and the stage's report after
detailed placement reads ``worst slack min 6.02``, at
``u_payload_buffer.g_bank[1].bank.memory/wd_in[146]``, the endpoint that the
global route stage starts from (``0 | ... | 6.444 | ...wd_in[146]``).

Mode, corner and margin of each repair
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - corner
     - margin over the 8 ps uncertainty
     - scan_en
     - buffers in this run
   * - clock tree (``flow/cts.tcl``)
     - placement estimate, clock wires on M5
     - FF
     - 20 ps
     - free, so func and shift paths
     - 13,608
   * - global route (``flow/grt.tcl``)
     - global route estimate, clock wires on M5
     - FF
     - 20 ps
     - free
     - 256
   * - ECO (``flow/eco.tcl``) and B0 rounds
     - extracted
     - FF
     - 10 ps
     - free
     - not reached

runs/release-1 records no change in A0's ECO stage and five threshold-voltage
swaps in B0's round 1, so the final databases of release 1.0 should hold the
13,864 buffers of ``7_grt``. This was not checked on a final database here.

B0's final database (second session)
------------------------------------

A later session built A0 from an empty build folder in a clean checkout of
commit 07173ae (release 1.0's flow: A0's synthesized netlist has 107,337
cells), then B0 on it with ``make signoff-a0``, whose ``signoff run
signoff/foe_b0.toml`` ended in ``SIGNOFF PASS foe_b0: 29 passed; not
applicable: lock, antenna, rebuilt, levels, faults`` (lock is not applicable
in that checkout, which has no lock beside it). Its record check held every
figure within the bounds of runs/signoff.csv, so B0 is release 1.0's B0.

Power by group and by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/power_groups.py build/signoff/foe_b0 --netlist
build/b0/9_final.v --limits signoff/foe.limits.toml``, on that run's
instance table (the workload at TT), in mW; the macros' line holds their
Liberty power and the stated 40 mW:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 1,367
     - 10.803
     - 9.246
     - 0.049
     - 20.098
   * - flops
     - 20,970
     - 28.459
     - 1.663
     - 0.006
     - 30.128
   * - latches
     - 6
     - 0.002
     - 0.000
     - 0.000
     - 0.002
   * - hold buffers
     - 13,864
     - 0.812
     - 0.489
     - 0.001
     - 1.302
   * - other buffers and inverters
     - 18,319
     - 1.066
     - 3.969
     - 0.005
     - 5.040
   * - combinational
     - 68,500
     - 2.933
     - 2.981
     - 0.013
     - 5.928
   * - macros
     - 12
     - 74.387
     - 0.102
     - 1.547
     - 76.036
   * - all
     -
     - 118.462
     - 18.451
     - 1.621
     - 138.534

The tool's own lines::

    instances.tsv                                        98.534 mW
    stated macro power, signoff/foe.limits.toml          40.000 mW
    instances.tsv and macro power                       138.534 mW
    report power_mw                                     138.534 mW
    report clock_power_mw                                20.134 mW
    report sequential_power_mw                           30.130 mW

By unit (cells outside every unit, such as the tree, the repair buffers and
the hold buffers, are under ``top``): top 33.102, ``u_payload_buffer``
38.009, ``u_flow_table`` 28.910, ``u_segmenter`` 17.044,
``u_buffer_manager`` 10.649, ``u_readout`` 5.131, ``u_rx_parser`` 4.662,
``u_apb_regs`` 1.023, the reset synchronizers 0.003. The standard cells take
62.5 mW; of them the flops 30.1 mW (48%) and the tree 20.1 mW (32%), which
are what clock gates and a smaller tree can reduce. The hold buffers take
1.3 mW, 2% of the standard cells: their cost is area and cell count more
than power. All figures are estimates, since the macros' power is the
stated one.

Hold buffers on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` on ``build/b0/9_final.odb`` with
``build/b0/9_final.spef`` (FF, ``scan_en`` free, each buffer at the served
endpoint with the least slack): 13,864 buffers for 5,718 endpoints, 6,988 on
macro pins, 3,452 on scan links, 3,398 on port registers and 26 flop to flop;
13,858 are BUFx2 (RVT) and 6 BUFx2 (LVT). The classes on the extraction
differ from those of ``7_grt`` by under 2%, since a buffer counts where its
least slack lies.

Not run
-------

- The hold slack of the same endpoints on ``9_final.odb`` with
  ``9_final.spef`` against the placement estimate of ``6_cts.odb``, which
  needs the final database. ``hold_buffers.tcl`` writes the slack of every
  served endpoint to ``<report>_slack.tsv`` with ``SPEF=placement`` or a SPEF
  file, so the gap is a join of two such tables on the endpoint.
- Power by group and by unit in the first session (see the section above for
  the later one). ``scripts/power_groups.py`` was run then only on a made-up
  table of six instances, on which it added up and failed on a line of one
  field.
- The shift mode of ``constraints/foe_shift.sdc`` was not timed. The func
  constraints with scan_en free time the same scan links.

The commands, from the root of the checkout, with ``THREADS=4``::

    DATABASE=build/flow/6_cts_tree.odb REPORT=build/measure/hold_endpoints_tree.txt \
      openroad -no_splash -exit scripts/hold_endpoints.tcl
    DATABASE=build/flow/6_cts.odb SPEF=placement REPORT=build/measure/hold_buffers_6_cts.txt \
      openroad -no_splash -exit scripts/hold_buffers.tcl
    DATABASE=build/flow/7_grt.odb REPORT=build/measure/hold_buffers_7_grt.txt \
      openroad -no_splash -exit scripts/hold_buffers.tcl

``hold_buffers.tcl`` took 3 min 5 s and 2.4 GB. It stops with an error on a
missing database and on a buffer whose chain ends nowhere, both tried (the
second on a copy of ``6_cts.odb`` with the loads of ``hold23968``
disconnected).
