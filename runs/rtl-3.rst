rtl-3: the netlist against the RTL with the moved registers named
=================================================================

Trials of ``signoff run signoff/foe.toml --only rtl -j 2`` on databases of the
flow's synthesis at commit 0dd0d4a (``1_synth.v`` of 107,337 cells), each
given with ``-D a0=FOLDER``: first the floorplan database, which holds the
synthesized netlist with the flow's register names, then the placed database
(``5_place.odb``), which also holds the scan chains and the repair buffers.
The synthesis and the flow are those of a0-7 to a0-9; only the sign-off
configurations changed.

Cause
-----

Without an entry the registers item fails on the floorplan database as it did
on a0-5 and a0-7 (248 s)::

    OPEN  rtl          5 of 6 items passed, 248 s
            fail registers: 1661 of 21309 registers' next states differ from the RTL: u_rx_parser.s3_header[1][0], ...
            note: 63 registers of the RTL have no partner: u_rx_parser.info[3][31], u_rx_parser.info[2][31], u_rx_parser.info[1][31], u_rx_parser.info[0][31], u_segmenter.hdr_ip_end[1] and 58 more
            note: 34 registers of the final netlist have no partner: u_rx_parser.s3_header[0][17], u_rx_parser.s3_header[0][18], ...

``points.txt`` sorts the 1,661 points into 34 that differ (``s3_header[1]``
and ``s3_payload[1]``), 63 only in the RTL, 34 only in the netlist (bits 17
to 33 of row 0 of the same two arrays) and 1,627 unmatched registers
downstream: ``u_segmenter.template_word`` and ``skid_data`` (512 each),
``u_segmenter.align.coarse`` (288), ``mac_tx_tdata`` (256), ``u_rx_parser.s4_*``
(36) and 23 more in the segmenter and the parser. The synthesis log names the
two mechanisms: the stage arrays are mapped into rows of several words, and
flops with a constant loaded bit are removed (the IP header ends 14 plus a
multiple of 4 bytes into the frame, so bit 1 of its end and of what is made
from it is constant), together with the aligner bits that the constant bit of
the shift leaves unread.

Fix
---

``[[retimed]]`` entries in ``signoff/foe.toml`` and ``signoff/foe_b0.toml``
name the RTL's registers of each group with its reason (doc/verification.rst,
"Netlist against the RTL"). What they feed is then compared over the check's
random runs.

.. list-table::
   :header-rows: 1

   * - trial
     - entries
     - database
     - result
   * - t1
     - stage arrays and the 63 flops
     - floorplan
     - registers pass; random fails: ``plink[24]`` to ``plink[30]`` differ in cycle 4 (266 s)
   * - t2
     - as t1, with ``u_rx_parser.plink[24]`` to ``[30]``
     - floorplan
     - random fails as in t1 (284 s); the failures name the top-level net ``plink``, not the parser's port
   * - tb
     - the 63 flops only
     - floorplan
     - registers fail, 1,661 points; the ``s4_*`` registers are not reached by any entry (274 s)
   * - ta
     - as t1, with ``plink[24]`` to ``plink[30]``
     - floorplan
     - pass, 7 of 7 items (610 s)
   * - place
     - as ta
     - ``5_place.odb``
     - pass, 7 of 7 items (625 s)

The synthesis log shows why ``plink`` differs: the link queue's write data
takes ``chain_previous`` where the RTL has ``plink.granule``, since both flops
have the same next state and enable and are merged. Before their first load
the random start values of the two RTL flops differ. The committed entry
names ``plink[24]`` to ``plink[31]``, the whole field.

The run on the placed database::

    PASS  rtl          7 of 7 items passed, 625 s
            note: behind [[retimed]], and never changed in the random cycles: u_segmenter.align.coarse[100], u_segmenter.align.coarse[101], u_segmenter.align.coarse[102], u_segmenter.align.coarse[103], u_segmenter.align.coarse[104] and 819 more
            note: not a full proof: 1687 of 66257 compare points rest on 20000 random cycles (u_flow_table.f1_set0[7], u_flow_table.f1_set1[0], u_flow_table.f1_set1[2] and 1684 more)

The 824 registers that never changed in the random runs are compared with the
RTL by nothing in this check; doc/verification.rst lists this as a weakness.
The committed entries, with ``plink[31]`` added, were first run in the whole
sign-off of the next routed database.
