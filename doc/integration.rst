Integration
===========

The chip places two instances of ``foe``, one for each 200GbE port. Each
instance sits between its port's MAC cluster on the south side and the host
DMA on the north side, and has its own APB slave on the chip's register bus.
The two instances share no signal. Both revisions, A0 and B0, have the same
outline, pins and LEF abstract, so either can be placed without a change to
the chip floorplan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Port
     - Source
     - Period
   * - ``clk``
     - the core clock shared with the host DMA neighbour
     - 980 ps for A0, 943 ps for B0 (the DMA neighbour moves to 1.06 GHz)
   * - ``pclk``
     - the chip's APB clock
     - 10 ns, asynchronous to ``clk``

Neither port takes a divided or generated clock, and the block creates none.
The host DMA and MAC interfaces are timed on ``clk`` itself. Each instance's
clock tree is built inside the block, and the chip balances to the insertion
delay in the block's Liberty model of the routed layout.

Resets
------

``rst_n`` and ``presetn`` are active low, assert asynchronously and are
synchronized inside the block. They may come from any source, and a pulse may
be shorter than a clock period. It must still meet the minimum pulse width of
the synchronizer flops' set pin (DFFASRHQNx1, 81 ps at SS with an 80 ps input
slew), since a shorter pulse can leave a synchronizer metastable. A core reset
that reaches the core domain always reaches the APB front end as well.

The stream interfaces of the port's MAC (receive and transmit) and of the host
DMA (receive and transmit) must be reset together with the block's core
domain. They are asserted with ``rst_n`` and released no earlier than it. The
block forces its stream handshakes low during a core reset and abandons the
frames and datagrams in flight, so the neighbours must discard the packets that
the reset cut. With this rule every stream restarts on a packet boundary, and a
transmit descriptor can never be applied to another datagram's data.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - core (``rst_n``)
     - Flow table, buffer, queues, configuration, template valid bits, the
       template staging buffer and counters return to their reset values,
       traffic in flight is abandoned, and APB accesses complete with an
       error until the block's ``pclk`` copy of the reset has ended. The
       template contents are kept but must be marked valid again. For 256
       ``clk`` cycles after the release the flow table clears its entries,
       and ``mac_rx_tready`` can fall during that time once the first frames
       are waiting for it.
   * - APB (``presetn``)
     - The APB front end abandons any access in flight. Configuration,
       counters and traffic are not affected.

The exact behaviour at the ports is given in :doc:`interface`.

Port timing
-----------

Every port is registered inside the block. The budgets below are the share of
the period, or the time, left outside the block. Inputs are characterized
with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Ports
     - Outside
     - B0
     - A0
   * - ``mac_*``
     - 36% of the period
     - 339.5 ps
     - 352.8 ps
   * - ``dma_*``
     - 50% of the period
     - 471.5 ps
     - 490.0 ps
   * - ``apb_*``
     - 4 ns of 10 ns
     - 4 ns
     - 4 ns
   * - every port in ``shift``
     - 4 ns of 10 ns
     - 4 ns
     - 4 ns

``rst_n`` reaches the four stream handshake outputs through the asynchronous
clear of the core reset synchronizer and an AND gate on each output, so a
falling ``rst_n`` lowers them without a clock edge. After the release
``mac_rx_tready`` rises in the first ``clk`` cycle, and the other three
follow the block's traffic.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in test. It bypasses the reset synchronizers, so each internal reset
       follows its port directly. It gates nothing else, and the clock gates
       of ``foe_lp`` take ``scan_en``.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``scan_in[15:0]``
     - inputs of the 16 chains
   * - ``scan_out[15:0]``
     - outputs of the 16 chains

In mission mode (``func``) the chip ties ``scan_en`` and ``scan_mode`` to 0.
In ``shift`` both are 1 and the tester drives ``clk`` and ``pclk`` in phase at
100 MHz.
The chains are balanced to within 10% of each other's length and contain
lockup latches where they cross between ``clk`` and ``pclk``.

Power
-----

The block's supply pins are on M9, and the chip grid joins them from above.
The block holds its own static IR drop within 2.5% of the supply on each rail,
measured from its M9 pins. The chip grid's drop up to those pins adds to it,
so the chip's own budget for each rail must leave room for the block's share.
Each instance has 12 SRAM macros, whose stated power is 40 mW in all (6 mW
for each of the four 256x256 banks, 2 mW for each other macro). The power and
IR checks of the sign-off add these 40 mW to the power that the fakeram
Liberty gives the macros in the workload (34.7 mW in A0), so they analyse
74.7 mW of macro power, and the IR drop and power figures below are upper
bounds. The chip budgets the stated 40 mW for the macros of an instance, with
the standard cells' power from the sign-off's workload. Both macro figures are
estimates, since the fakeram views are placeholders.

SRAM layout
-----------

The 12 SRAM macros are fakeram cells, for which the kit holds a LEF abstract
and typical-only timing but no layout. The block's GDS places an empty cell
under each macro's name, so the chip's integrator must merge the memories'
own layout into those cells before the chip's DRC and LVS. The block's DRC and
LVS see the macros only as their abstracts, and every figure that rests on the
macros' timing or power is an estimate.

Revisions
---------

B0 is A0 taken to 943 ps by timing ECO rounds on A0's routed database. The
rounds swap threshold voltages, resize cells and add or move buffers, and
leave the logic, the macro placement, the clock tree and the pins as they are
in A0. All rounds together touch at most 5% of A0's standard cells, fill and
taps not counted, and at most 28% of the cells are SLVT. Both revisions ship,
and the chip takes the views of the revision that it is built with.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B0
   * - ``clk`` period
     - 980 ps
     - 943 ps
   * - insertion delay at ``clk`` (SS, extracted)
     - mean 368.9 ps, max 399.8 ps (runs/a0-10)
     - mean 368.9 ps, max 399.8 ps, as A0, since B0's five swaps are on data
       paths (runs/b0-3)
   * - static IR drop, of the 2.5% per rail
     - 1.46% (10.2 mV) on VDD and 1.39% (9.75 mV) on VSS, so 1.04% of the
       supply is left to the chip's grid; an estimate, since the macros'
       powers are the stated ones (runs/release-1)
     - 1.49% (10.4 mV) on VDD and 1.42% (9.97 mV) on VSS, so 1.01% is left
       to the chip's grid; an estimate, as for A0 (runs/release-1)
   * - port budgets
     - the A0 column of the port timing table
     - the B0 column of the port timing table
   * - reset at the stream ports
     - the rule under Resets
     - the same rule, since the logic is A0's
   * - SRAM layout
     - empty fakeram cells to be merged
     - the same cells at the same places
   * - SLVT share
     - 1.12%, 1,373 of 123,026 cells, the clock tree buffers (runs/a0-10)
     - 1.12%, 1,378 cells (runs/b0-3)
   * - cells touched by the rounds
     -
     - 5 threshold-voltage swaps, 0.08% of the 5% budget (runs/b0-3)
   * - estimates
     - every figure that rests on the fakeram timing or power
     - the same

The chip balances its clock to the insertion delay of the revision's own
Liberty models, since B0's swaps and buffers can move the registers' clock
arrival even though its tree is A0's.

Low-power configuration
-----------------------

``foe_lp`` is the same function at B0's period with clock gates
(doc/specification.rst, Low-power configuration). It is to keep A0's ports,
pins, pin order and outline, so that B0's LEF abstract fits it and the chip
can take its views in place of B0's without a change to the floorplan; its
flow places the pins from A0's pin table for that. Its second build
(runs/lp-2) kept the ports and the outline but not the pins, which it placed
itself, and is not signed off; the chip must not take it until a build is.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - ``foe_lp`` (runs/lp-2, extracted)
   * - ``clk`` period
     - 943 ps, as B0
   * - insertion delay at ``clk``
     - mean 400.0 ps, max 447.7 ps at SS; mean 257.0 ps, max 288.0 ps at FF
   * - gated flops
     - 14,682 of 20,970, behind 1,535 gate copies at the leaves, each one
       gate delay after the free flops of its leaf; the port registers are
       not gated
   * - test mode
     - ``scan_en`` high opens every gate, so that every flop shifts
   * - standard cells
     - 88,976 placed and routed, fill and taps not counted
   * - static IR drop, of the 2.5% per rail
     - 1.45% (10.1 mV) on VDD and 1.39% on VSS, an estimate, since the
       macros' powers are the stated ones
   * - power in the workload at TT
     - 122.5 mW with the stated 40 mW of the macros (82.5 mW from the power
       check's instance table), against B0's 138.5 mW; estimates

The chip balances its clock to the insertion delay of ``foe_lp``'s own
Liberty models when it takes them, as for B0.

Hand-off views
--------------

``make views`` builds the views of each revision under ``build/views/a0/``
and ``build/views/b0/`` from the routed and signed-off database, and ``make
views-lp`` those of ``foe_lp`` under ``build/views/lp/``. None of them
is committed. The views of release 1.0 are those that ``make
release`` builds from commit 02e8221, whose A0 and B0 databases signed off
with the release bars (runs/release-1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - layout of the standard cells, the supply grid and the routing; each
       SRAM macro is an empty cell of its own name at its placement, since the
       kit gives the fakeram macros only a LEF abstract and no layout
   * - LEF
     - abstract with the outline, the pins on their edges and layers,
       obstructions on M1 to M7 and the supply grid on M8 and M9
   * - Liberty
     - one timing model for each corner (SS at 0.63 V and 100 C, TT, FF),
       written one corner per tool session, from an SDC without driving
       cells on the inputs
   * - netlist
     - final gate-level Verilog, scan chains included
   * - SPEF
     - extracted parasitics, one file for every corner, since the kit has
       one set of extraction rules
   * - SDC
     - the ``func`` constraints as resolved on the routed layout, with the
       port delays referenced to a register near the mean clock arrival; the
       ``shift`` constraints are those of ``constraints/foe_shift.sdc``

Each Liberty model is written in its own session because a session with
several corners loaded gives every model the slow clock-to-output, which hides
hold problems at the chip level. The driving cell is left out because it would
be counted into every arc of the model.

Placement on the chip
---------------------

Each instance is placed on the chip's placement grid and track pattern, in
orientation R0 or MY, so that the MAC pins face the MAC cluster on the south
side and the DMA pins face the host DMA on the north side. The APB, clock,
reset and scan pins are on the west edge in R0 and on the east edge in MY.
The LEF obstructs the signal layers M1 to M7 and shows the block's M8 and M9
grid, so the chip routes no signal over the block and joins its grid on M9.
