Run 34: wire estimates against this block's extraction
=====================================================

Setup at global route has not predicted the routed block, and the second ECO round lost 27 to
40 ps between its repair and its reroute (runs 25 and 27). We compared the flow's estimates with
the flow's extraction on run 27's databases, net by net, with no new build. The flow's extraction
and sign-off's SS extraction of ``6_final.odb`` agree on every one of its 118,118 nets.

Layer values
------------

``scripts/fit_layer_rc.tcl`` writes, for each net of a routed database, its routed and guide
lengths by layer and the length and via count that the global-route estimate itself uses (one
layer at a time at unit value). ``scripts/fit_layer_rc.py`` fits each layer's resistance and
capacitance per um and one via resistance by least squares of the net totals of the SPEF (pin
capacitance is not in the SPEF) and writes ``flow/layer_rc_fit.tcl``, which ``flow/open.tcl``
sources after the platform's values. The placement estimate's wire values stay the platform's, so
placement and the tree are built as before.

.. list-table:: Fit on run 27's ``5_5_route.odb`` (117,544 nets; resistance in kohm/um, capacitance in fF/um)
   :header-rows: 1

   * - layer
     - r, platform
     - r, fitted
     - c, platform
     - c, fitted
   * - M2
     - 0.04623
     - 0.03731
     - 0.1845
     - 0.1761
   * - M3
     - 0.03633
     - 0.04552
     - 0.1540
     - 0.1792
   * - M4
     - 0.02031
     - 0.02464
     - 0.1894
     - 0.2195
   * - M5
     - 0.01930
     - 0.01857
     - 0.1716
     - 0.1788
   * - M6
     - 0.01186
     - 0.01175
     - 0.1761
     - 0.1908
   * - M7
     - 0.01253
     - 0.01224
     - 0.1470
     - 0.1928
   * - via
     - 17.2, 11.8, 8.2 ohm
     - 11.4 ohm
     -
     -

The same fit on the second round's block (``5_8_eco_route.odb``) agrees within 1%. With the
platform's values the estimate reads long and critical nets 11 to 14% light in capacitance, and
with the fit 3 to 5% light. The rest is the coupling on the critical nets, which no per-layer
value carries.

.. list-table:: FAST setup at SS on run 27's ``5_5_route.odb`` (20 worst endpoints by extraction)
   :header-rows: 1

   * - parasitics
     - worst slack (ps)
     - TNS (ps)
     - estimate less extraction, mean of the 20 (ps)
   * - extracted
     - -132.3
     - -28,420
     -
   * - estimate, platform values
     - -92.1
     - -10,255
     - +48.8
   * - estimate, fitted values
     - -116.2
     - -20,510
     - +26.6

The second round's loss
-----------------------

The second round's repair does not time on estimates: it reads the first round's SPEF. A net that
it changes has that net's old wires or none. 519 new nets time without wire, and 31 pin swaps
moved loads to pins that the SPEF does not reach. The worst path of run 27's second round had five
such swaps. One of them moved ``net43076`` from ``D`` to ``E`` of ``_153581_``, and the repair read
0.0 ps of wire and 14 ps of slew at ``E``. After the reroute that pin read 40.2 ps of wire and
121 ps of slew, about 50 ps on the path.

.. list-table:: Second round, 20 worst endpoints after its reroute
   :header-rows: 1

   * - parasitics
     - worst slack (ps)
     - mean against extraction (ps)
   * - extracted after the reroute
     - -29.9
     -
   * - the repair's view (first round's SPEF)
     - +4.4 (the flow's session with SS and FF loaded: +10.0)
     - +36.0
   * - first round's wires for untouched nets, new wires for the 1,037 changed ones
     - -27.3
     - +2.7
   * - estimate, fitted values (trunk and H-tree nets from the SPEF)
     - -18.2
     - +16.8

The 90 nets on these paths kept their length through the reroute (1,623 um before, 1,628 um
after). So the reroute itself costs little, and the loss is the repair's view of the nets it
changed. The ECO's setup repair now runs without pin swaps (flow/eco.tcl).

In a session that reads the guides from the database, the estimate leaves out the 24 trunk and
H-tree nets (``core_clock``, ``clock_trunk_*``, ``clock_htree_0_*``, ``clock_htree_1_*``), so
insertion on estimates reads about 100 ps early and setup moves by up to 8 ps (the common path
cancels most of it). Insertion and skew are therefore never judged on estimates.

Not run: a build with the fitted values (run 30 is the first), the per-sink delay of each net, and
run 25's databases, which are not on this machine.
