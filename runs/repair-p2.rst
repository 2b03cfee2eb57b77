Repair of run full-p1's route with the check where routes meet (run repair-p2)
==============================================================================

Run full-p1's repaired database failed sign-off's routing check on 7 router
rules and its deck on 2 M3.S.6 markers, all where the repair stage's new
routes met held wires, and its clock check on one sink's slew. This
development run repaired the same route (build/vlt/5_route.odb, identical to
the release run's, see runs/release-1.0.rst) with the scripts of commits
85cf17c to 770eeee, at 6 threads for the repair rounds, and ran the checks
that had failed. It also ran the kit-update ECO on the result twice. It is
no sign-off: ``--only`` runs never are.

Far clock sink
--------------

The functional round now moves a clock pin whose slew at SS is over 54 ps to
the nearest leaf buffer of the same branch, where that buffer lies at most
half as far away as its own (``flow::reassign_clock_sinks``). At SS the
sink of run full-p1 read 72.6 ps and the next clock pin 49.0 ps (a macro's
``rclk``); at TT they were 65.0 and 40.0 ps. The round's report::

    clock pins moved to a nearer leaf: 1
      s3_desc[137]_reg/CLK (72.6 ps, 38.1 um from its leaf buffer) to clknet_leaf_10_u_ingress.g_gate\[3\].u_gate.gated_clk, 8.4 um

The functional round then added 21 cells (18 hold buffers), the shift round
5 hold buffers at the ports, as in run full-p1. The flow's extracted slack
of the repaired route equals run full-p1's: setup +25.8 ps at SS, hold
+5.2 ps at FF in both modes and +7.2 ps at SS in shift mode.

The check where new routes meet held wires
------------------------------------------

The first form of the check ran the router's ``check_drc`` in the repair
session, after the held nets had been restored. It found no marker at all
in the functional round's 9 windows and the shift round's 2. Run alone on
the written database (``make held-check``), the same check named the same 7
markers as sign-off, so the in-session check was blind. The router reads
the design once a session (``TritonRoute::initDesign`` returns at once when
it holds a block), so after the held route it still saw the held nets as
special wiring. Commit 9c6f5a9 therefore runs the check
(flow/lib/held_check.tcl) and the route again (flow/lib/held_reroute.tcl)
each in a session of its own, from the make recipe (``held_fix`` in
scripts/repair.mk).

Seen to fail on the repaired database of run full-p1, around the nets of
its repair's markers::

    held_check: 4 nets, 3 windows, 7 markers, 7 where the nets meet others
    FAIL Lef58EolKeepOut on M4 at 126.8290 2.2560 126.8530 2.2560: macro_clock_12_0_net {scan_in[3]}
    ...
    FAIL Corner Spacing on M3 at 9.9900 80.0450 10.0080 80.0450: _05374_ _05834_

The fix loop on this run's shift-round database (by hand, with those 4
nets as the routed list)::

    round 1: held_check: FOUND 7 markers, 8 nets to route again
    round 1: held_reroute: 8 nets routed again, 0 violations, 153 s
    round 2: held_check: 8 nets, 2 windows, 13 markers, 0 where the nets meet others
    round 2: held_check: PASS

The 13 markers of the second round each name one net, which sign-off does
not find.

Checks of sign-off on that database
-----------------------------------

``signoff run signoff/vlt.toml --only routing,drc,clocks -j 2`` on the
database finished from it (74 minutes, 2 cores):

- clocks: every item passes, the slew at TT among them; the pending row
  ``vlt:clocks:slew/*`` has nothing under it.
- drc: passes on the 65 windows drawn; the pending row
  ``vlt:drc:rule/M3.S.6`` has nothing under it.
- routing: one marker, ``Corner_Spacing/M2`` between
  ``clknet_leaf_11_u_ingress.g_gate[3].u_gate.gated_clk`` (the leaf that lost
  its far sink) and ``s2_desc[93]`` at (92.905, 93.087) um. The by-hand loop
  had not been given the leaf nets. Given them, the check found the marker
  but passed it, because it read the report's net names as a Tcl list,
  which drops the backslashes of ``\[93\]``. Commit 9b1b592 reads them as
  written and compares names without backslashes; the check then failed on
  it, and the route again of the 2 nets (188 s, 0 violations) passed the
  second check.

Kit-update ECO on this database
-------------------------------

``make eco ECO_START=build/dev-start/6_final.odb`` with 3 threads, on a copy
of this run's finished database.

- Swap: no banned instance. The design holds no SLVT flip-flop, latch or
  clock gate and no 333 gate (its 82 SLVT cells are combinational).
- With the updated rules, setup at SS fell from +25.8 to -7.0 ps
  (``command_index[2]_reg`` to ``result[7]_reg``), and the ``scan_mode``
  port buffer's net read 334.8 ps of slew against 320 ps.
- First ECO (commit 9c6f5a9, setup margin 10 ps): the functional round
  estimated +11.3 ps, and the routed, extracted result was again -7.0 ps
  on the same path: it had sized an inverter on a long net up from
  ``INVx1`` SLVT to ``INVx2`` RVT, which the estimate read as faster. The
  slew miss stayed, since the round left out nets held constant by a mode.
  The held check found 4 M2 and M3 corner spacing markers between routed
  and held nets and routed their 8 nets again.
- Second ECO (commit 770eeee, setup margin 30 ps, constant nets repaired):
  the functional round estimated +30.1 ps and split the ``scan_mode``
  buffer's net. Its held route of the changed nets fell to 3 violations
  by the fourth iteration and stayed there to the tenth, so we stopped
  it. The held wires beside new cells left the router no room.
- Third ECO (commit 2b6e01e): see below and the table.

Violations that the router cannot clear against held wires
----------------------------------------------------------

Commits 0875052 and 2b6e01e end the held route after 20 iterations at
most, write the database with a warning, and hand the router's own report
to the held check. Each of its violations, like each marker where a routed
net meets another net, has its signal nets routed again, together with
every net whose wire comes within 0.2 um of the marker. Router violations
left after four rounds fail the stage.

Seen on this run's database with a router report of one made-up short
between ``s2_desc[93]`` and the moved leaf net: the check read the
violation, and the route again took 2 nets and 10 neighbours (446 s on 3
threads, 0 violations). The next check found 3 corner spacing markers
between the rerouted nets and held ones, and its route again of 6 nets
was stopped unfinished to free the cores. A first form that freed every
net whose guides came within 1 um of the marker freed 70 nets and was
slow; it was stopped too.

- Third ECO (commit 2b6e01e, then the held check of 9d45e0e for its later
  rounds): the functional round added 11 cells and resized or moved 38,
  and its held route ended at 3 violations after 20 iterations, with a
  warning. The first held check read those 3 and found 54 markers where
  the 65 routed nets met held ones. We stopped it there to free the cores
  for the release run, whose own ECO is recorded in runs/release-1.0.rst.
