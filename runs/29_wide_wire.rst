Run 29: a 160 nm test net on M6 and M7
=====================================

The plan's wide-trunk variant (Four-way core tree, "A wider wire and a single trunk segment")
assumed that a 160 nm wire on M6 and M7 would have a fifth of the resistance of the 32 nm wire
that the trunk and H-tree use now. Before any build we routed and extracted one test net of
each kind. ``flow/wide_wire_test.tcl`` places four nets of about 200 um between two
``BUFx16f_ASAP7_75t_SL``, 32 nm and 160 nm on M6 and on M7. The narrow nets carry
``clock_trunk_rule`` as ``flow/cts.tcl`` builds it, the wide ones a rule of 160 nm width and
72 nm spacing (the technology LEF's spacing for wires wider than 33 nm). The guides are those of
``flow/clock_guides.tcl``, detailed routing ends with no violation, and extraction is that of
``flow/extract.tcl``. Command, from the repository root, about 30 s::

    THREADS=2 WIDE_WIRE_DIR=<folder> openroad -no_init -exit flow/wide_wire_test.tcl

Results
-------

.. list-table:: Test nets at SS (resistance of the M6 or M7 run per um; wire delay of one rising edge from an ideal driver)
   :header-rows: 1

   * - net
     - parasitics
     - R (ohm)
     - C (fF)
     - R per um (ohm)
     - wire delay (ps)
   * - M6, 32 nm
     - extracted
     - 2529.4
     - 18.90
     - 11.881
     - 22.58
   * - M6, 160 nm
     - extracted
     - 2520.0
     - 18.95
     - 11.889
     - 22.52
   * - M7, 32 nm
     - extracted
     - 2683.6
     - 16.68
     - 12.512
     - 21.52
   * - M7, 160 nm
     - extracted
     - 2683.9
     - 16.68
     - 12.520
     - 21.55
   * - M6, 160 nm
     - global-route estimate
     - 691.5
     - 35.27
     - 2.380
     - 11.53
   * - M7, 160 nm
     - global-route estimate
     - 757.0
     - 29.75
     - 2.510
     - 11.12

The extraction rules hold one width, 0.032 um, in every M6 and M7 table (M6 resistance row
``0 0.032 0 0.0118795`` at every spacing, M7 ``0.0125095``), and the extracted figures per um are
exactly these entries. So the wide wire extracts with the resistance and capacitance of the narrow
one. The global-route estimate divides the resistance by five and keeps the capacitance, so it
would credit a gain that no extraction shows. The placement estimate uses the M5 clock wire value
for both. Sign-off extracts with the kit's one set of rules (``signoff help``), so it cannot see
the width either. ``extract_parasitics -lef_res`` does scale with the width (the M6 run fell from
2,340 to 472 ohm in a scratch check), but the flow does not extract that way and sign-off does not
use it.

The technology LEF has no via for the wide wire. Its generated vias make 24 x 32 nm V5 cuts and
32 x 32 nm V6 cuts, and the 160 nm cuts exist only as cut classes (V5 ``Vx_0p480``, 24 x 160 nm;
V6 ``Vx_0p640``, 32 x 160 nm). The router put the standard ``VIA56`` and ``VIA67`` on every wide
wire end. The kit's KLayout deck (a run-time copy at two threads) flags both V6 cuts on the 160 nm
M7 (``V6.M7.AUX.2``); those on the 32 nm M7 pass. Its ``V5.M6.AUX.2`` flags every V5 cut as
written, narrow ones included, so it cannot judge them. Sign-off's DRC on the test GDS passed and
listed the same markers as rules that it does not judge.

Conclusion
----------

The wide-trunk plan stops. No extraction that is judged gives a 160 nm wire less resistance, and
the kit has no legal via for it. Insertion delay must come from the tree's branches and stage
count. A wide trunk would need bar vias for both cut classes and a 160 nm entry in the extraction
rules, and the kit has neither.

Not run: sign-off's timing on the test design (its extraction is taken from ``signoff help``),
any bar via definition, and extraction with a power grid around the nets (the absolute capacitance
is lower than inside the block; only the 32 nm against 160 nm comparison is meant).
