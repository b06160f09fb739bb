Revision B ECO
==============

This run made revision B from run C3's layout after its timing ECO, the only routed revision A database at hand.
That layout has 42 open clock trunk nets, a fault of its timing ECO, and this run leaves them as they are.
``flow/revb_eco.tcl`` rewires spare cells for the priority toggle and ``STATUS.OUTSIDE``, routes only the nets whose
pins changed, and writes ``build/flow_b``. The layout was copied into ``build/flow`` first, and every step ran at
four threads beside a detailed route of the main flow:

::

    cp /var/cache/trammel/sx/c3e/final.{odb,def,v,gds} build/flow/
    make synth-b            # 48 s
    make eco-b              # 6 min 26 s
    make gates-b-used
    make xor-b              # 31 s
    make signoff-b-logic    # 1 min 18 s

Spare cells
-----------

Each gate takes the nearest free spare of its kind to the revision A pins that it joins. The script passes over a
spare flip-flop that is not on an ungated ``clk`` leaf, whose ``RESET_B`` does not come from the core reset that
``u_regs.event_stretched[4]`` takes, or whose ``SCE`` is not on ``scan_en``. The three flip-flops chosen all passed.
The priority toggle uses one MUX2 pair and one inverter in place of the eight NAND2, NOR2 and inverter gates that
``make gates-b`` counts. ``make gates-b-used`` lists the cells from the ECO's table and checks them against both
netlists:

============== =============== =================== =====================================================
change         role            spare               joins
============== =============== =================== =====================================================
toggle         toggle_next     ``spare_113_mux2``  ``u_fetch.conflict`` selects the toggle or its inverse
toggle         toggle          ``spare_113_flop``  ``prio_toggle``, on ``clknet_leaf_13_clk_trunk_75_net_regs``
toggle         toggle_n        ``spare_113_inv``   inverse of the toggle
toggle         leader          ``spare_55_mux2``   ``ctrl_prio`` selects, drives ``wire5673`` (the arbiter's tree)
outside        pulse_n         ``spare_207_nor2``  both lanes' ``outside`` nets
outside        event_stretched ``spare_20_flop``   ``event_stretched[5]``
outside        event_delayed   ``spare_225_flop``  ``event_delayed[5]``
outside        pulse           ``spare_225_inv``
outside        delayed_n       ``spare_19_inv``
outside        stretched_next  ``spare_20_nand2``
outside        set_n           ``spare_201_nand2`` the inverse of ``core_hold``
outside        kept_n          ``spare_7_inv``     revision A's next state of ``status[5]``
outside        status_next     ``spare_19_nand2``  drives ``status[5]``'s D
outside        status_select   ``spare_20_nor2``   decode of 0x008 and 0x00C, ``s_axil_araddr[2]``
outside        show_n          ``spare_8_nand2``   ``status[5]``
outside        read_low        ``spare_7_nand2``   the a221oi term of read bit 5
outside        read_next       ``spare_27_inv``    drives ``u_regs.cell_502`` A2
============== =============== =================== =====================================================

::

    revb_gates: toggle_change: 4 cells (1 inv, 2 mux2, 1 flop), 3 gates
    revb_gates: outside_change: 13 cells (5 nand2, 2 nor2, 4 inv, 2 flop), 11 gates
    revb_gates: PASS both changes use spare cells alone, under 30 each

With ``tests/cases/revb_spares_bad.rpt``, the same table with the leader taken by ``u_fetch.cell_7366``, it fails:

::

    revb_gates: FAIL u_fetch.cell_7366 (sg13g2_mux2_1) of toggle_change is not a spare mux2
    revb_gates: FAIL spare_55_mux2 drives or reads a changed net but is not listed: pins A0 A1 S X

Routing
-------

40 nets changed their pins: 14 new nets, 10 revision A signal nets, and 16 tie and scan nets of the ten spare
groups used. Only those were routed. Every other net was made special for the route, with a special-wire copy of its
shapes, and its own wire was detached from it and attached again after. Three faults of the tools had to be worked
round on the way:

- The router stopped on DRT-0218 (guide not connected) for every held net, so their guides are cleared.
- The router crashed in ``dbITerm::setAccessPoint`` as it wrote its result, on the mixed access-point catalog that
  the timing ECO's new cells leave. The catalog is cleared and the router works out pin access again.
- The router emptied the wire of every special signal net as it wrote back: 74,033 of 74,093 held nets came back
  without a wire until the wires were detached for the route.

The first trial left 12 violations, most of them shorts at five spare gate outputs that held Metal2 ran over. The
script now passes over a gate whose output keeps no stretch of 0.4 um clear of other Metal2 (398 gates), which moved
some choices up to 300 um from their anchors near the registers. The route then took 2 min 22 s and left three
violations, none between held nets:

========================= =================================================== =========================
violation                 nets                                                where
========================= =================================================== =========================
Short, Metal3             ``revb_read_next`` and ``u_regs.s_axil_rdata[4]``   166.5, 534.6 (at cell_502)
Short, Metal3             ``revb_read_next`` and ``u_regs.s_axil_rdata[5]``   166.5, 535.5 (at cell_502)
Metal spacing, Metal2     ``lane[0].u_lane.outside`` and ``net8654``           2295.6, 1226.5
========================= =================================================== =========================

``revb_read_next`` enters the A2 pin of ``u_regs.cell_502`` between two held Metal3 wires, and the held neighbours
leave it no other way in. Both faults need either a neighbour rerouted or a spare whose route comes in from
another side.

After the route the script compared every held net's segments and vias with those it had before, and
``scripts/revb_wires.py`` compared the DEF's net entries with revision A's:

::

    revb_eco: 74094 of 74094 held nets kept their wires exactly
    revb_wires: NETS: 74094 identical, 26 differ, 14 new, 0 gone
    revb_wires: SPECIALNETS: 2 identical, 0 differ, 0 new, 0 gone
    revb_wires: PASS every net that the ECO did not change has its revision A wiring

Antennas
--------

No diode was added. After the first route five changed nets broke the cumulative ratio of 200 on Metal2 to Metal4:
``net2764`` (``core_hold`` inverse), ``net10384`` (``ctrl_prio``), ``revb_toggle_n``, ``revb_pulse_n`` and
``revb_read_low``. ``global_route -start_incremental`` ignored a new ``set_routing_layers`` of Metal4 to Metal5, so
the script instead lifts each of their global-route guides on Metal2 or Metal3 that spans more than one routing cell
two layers up, with a stack of one-cell guides at each end, and routes the five nets again with every other net held
(2 min 49 s). Four came out clean:

::

    revb_eco: 5 of 40 changed nets break an antenna rule: net2764 net10384 revb_toggle_n revb_pulse_n revb_read_low
    revb_eco: 74129 of 74129 held nets kept their wires exactly
    revb_eco: 1 of 40 changed nets break an antenna rule: net10384
    eco-b: FAIL changed nets break an antenna rule: net10384

``net10384`` still reaches the select pin of ``spare_55_mux2`` through a 745 um Metal3 run (cumulative ratio 368 on
Metal3 and 394 up to Metal4, against 200). Its lifted guide puts that run on Metal5 along y = 414 um, over the bank array, but the detailed router
kept it on Metal3 there. The incremental global route sees only the changed nets, so it does not know that the grid
and the crossbar fill Metal5 in that band. A leader mux nearer ``ctrl_prio``'s driver, or a guide moved to a free
Metal5 band, is the next thing to try. ``make eco-b`` fails on this net and keeps the layout for inspection.

Checks
------

======================================================== ===============================================
check                                                    result
======================================================== ===============================================
``make xor-b``, layers below Metal1                      Activ, GatPoly, Cont, pSD and NWell drawing: 0
                                                         differences each, PASS. The other 51 purposes
                                                         below Metal1 in the kit's layer list are in
                                                         neither GDS.
``xor_base.py`` on a copy with one NAND2 moved 0.48 um   Activ 4, GatPoly 8, Cont 30, pSD 1, FAIL
``xor_base.py`` on a file that is no GDS                 cannot read, FAIL
sign-off ``frozen``                                      7 of 7: ports, clock tree, placement, base layers,
                                                         pins, pin order, outline unchanged; 0 cells added,
                                                         removed, resized or moved; 40 nets rerouted
sign-off ``equiv`` against ``make synth-b``              6 of 6: 79 outputs, 6,920 registers' next states,
                                                         clocks and resets, 4,020 macro inputs
sign-off ``design``, ``size``, ``structure``,            PASS
``crossings``
======================================================== ===============================================

Not checked
-----------

Timing of the new paths was not measured. The OR of the lanes' ``outside`` nets crosses from the lanes to the
registers on one NOR2 and one inverter, and ``revb_toggle_n`` and the toggle's Q run 1,100 um to the leader mux,
both on the weakest spares. Nor were the sign-off's layout, timing and deck checks (DRC, LVS, routing, antenna,
slack, electrical) run on revision B. The scan chains through the three spare flip-flops and gate-level simulation
of revision B were not run. The run used run C3's ECO'd layout, whose clock trunks are open, so it must be repeated
on the revision A layout that signs off.
