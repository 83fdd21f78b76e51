Design review
=============

The plan of the trunk builder and its test chip was reviewed against the
requirements before design work began, by working concrete cases through it.
A second review of the plan added rows R12 and R13, and a review of the
changed length matching and skew bar added R14 to R19. R20 comes from
comparing the plan's predictions with the routed trunk of arrangement one.
R21 to R25 come from the second version of the test chips and the change of
plan that came with it, and R26 to R33 from the review of that changed plan.
R34 to R37 come from comparing the routed trunks of both chips with their
plans once more. That change of plan was reviewed with concrete cases after
its code was written, not before, and the review added R38 to R43. The
clearance of one net's first repeaters, the fix for arrangement two's case of
R14, was reviewed before its code was written, and that review added R44 to
R47. R48 comes from running a listing test on other seeds. The fixes for
R26 to R48 were reviewed before their code was written, and those reviews
added R49 to R60. R61 comes from a narrow channel case, and R62 from
comparing the report with the judge. R63 to R67 come from the first runs on
arrangement three, the first layout the tool was run on without having been
developed on it. The changes of plan for R63 to R65 were each read by a
reviewer, who worked concrete cases through them, while the code of their
first versions was written and run. R63's review added its second and third
cases. R64's and R65's review found that the rules still leave cases open,
which their rows list. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A covering test named here is in the repository. Where a
run is named, its record is in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With SS and FF loaded in one timing session, the divided clock takes
       the slow corner's latency up to its divider at FF as well. The mux and
       the buffer ahead of the divider are about 80 ps at SS and 45 ps at FF,
       so every FEC instance reads about 35 ps late at FF, against a bar of
       6 to 18 ps there.
     - serious
     - Characterize, trim, report and the judge load one corner per process.
     - The reduced chip's comparison of the divided clock's FF latency from a
       one-corner session with the tool's figure, and the error of a
       two-corner session.
   * - R2
     - ``clk_div2`` created on the divider flop's own output makes
       ``clock_tree_synthesis`` fail, so the baseline has no reference.
     - serious
     - The divider drives a dont-touch buffer, the divided clocks are created
       on its output, and that output is the divided clock's trunk root. The
       flop's clock-to-output is part of the root stage balance.
     - The baseline on the reduced chip and on arrangement one, both modes.
   * - R3
     - M6 and M7 accept only the widths of their width table, and the deck
       rejects an even multiple of the minimum width, so a double-width trunk
       is a DRC violation on every segment.
     - serious
     - Minimum width with double spacing. The stage table is characterized
       with that rule.
     - signoff's routing check on the reduced chip in CI, and the routing and
       DRC checks on arrangement one.
   * - R4
     - The abstract gives only the minimum and maximum clock tree path. Two
       partitions whose SRAMs clock early and late have midranges several ps
       from their means, so midranges balanced exactly left the means 13.5 ps
       apart against a 25 ps bar. The arcs have no slew axis and by default
       include the SDC's driving cell (about 25 ps).
     - serious
     - Instance latency is the midrange of the register and SRAM clock
       arrivals, which the arcs bound. Abstracts are written one corner per
       session from an SDC with no driving cell on the clock port. Final
       stages hold port slews in a common window.
     - The abstract check of each partition against its own routed timing,
       per corner, and the judged skew on arrangement one.
   * - R5
     - The twenty-minute aim counted routing, extraction, four flat timing
       runs and an ECO reroute, 40 minutes or more.
     - serious
     - A trunk build runs from the placed top to the guide check after global
       routing. Trim is timed apart, with at most one detailed reroute.
     - The run times recorded for each full-size build and trim.
   * - R6
     - The area bar's base was the placed top, which owns almost no cells, so
       2% allowed about four buffers.
     - minor
     - The base is the flat chip's standard-cell area.
     - The area figure of the judge on each arrangement.
   * - R7
     - A register at the top on a trunk clock has no clock tree path arcs. It
       would stop extract or stay on the root net, about 300 ps early at SS.
     - serious
     - The divider is the only register at the top of the test chip. Any
       other is left on its net and reported as an unbalanced path with the
       reason ``top_register``.
     - The top register of the reduced chip and the check that the report
       lists it.
   * - R8
     - After a netlist drop in which a partition comes back 25 ps slower at
       SS and 12 ps at FF, trim must remove, resize or reroute its own
       objects, but the change records could only add. Old guides would stay
       and lengthen the wire.
     - serious
     - Records to remove a cell, swap a master, remove a net and remove
       guides. Replay checks records in order against a model of the
       database, then applies them inside the journal.
     - The reduced chip with a shifted partition Liberty, and the replay test
       in which one record fails part way and the database is unchanged.
   * - R9
     - The global router rewrites every routed net's guides. Branches of 112
       and 212 um guided to 212 um came back at 112 and 212 um, an 89%
       spread.
     - serious
     - The trunk guides are written after global routing and checked there.
       Trim reroutes touched nets with the detailed router alone.
     - The guide check on the reduced chip in CI, and the routed level
       lengths on arrangement one.
   * - R10
     - Clock ports lie on the partition edge, inside a halo the channel graph
       had removed, so A* reached no sink.
     - serious
     - The routing graph removes only partition and macro outlines and
       routing blockages. Halos and placement blockages limit cell sites.
     - Planner unit tests with ports on every side of a partition, and the
       reduced chip.
   * - R11
     - Paths at (420, 232) ps and (440, 232) ps (SS, FF). The per-corner
       maximum as target asks the first path for 20 ps at SS and none at FF,
       which no stage gives, and the best fit leaves 6 ps at both corners.
     - serious
     - The target is the least pair every path can reach inside the cone of
       cell and wire delay, found by a small linear program.
     - Planner unit tests with differences outside one side's cone, and the
       judged skew on arrangement one at both corners.
   * - R12
     - The FFT does not receive ``clk_div2``. If it paces the link with a
       divide-by-two toggle of its own, an FFT reset released one ``clk``
       cycle late puts it on odd edges: the FEC accepts a word and drops
       ready, the FFT still sees ready and holds, and the word is taken twice.
       Without ready, words lasting one cycle are lost. Timing is clean in
       every case.
     - serious
     - The FEC sends ``lnk_phase`` from a flip-flop on ``clk_div2`` and
       ``lnk_ready``, both cleared by its early reset at the same edge. The
       FFT moves link words only at common edges, found from ``lnk_phase``.
       The behaviour under each reset alone is specified in the test chip's
       link section.
     - The link test of real FFT and FEC RTL with the chip's mux and divider:
       an FFT reset released on even and odd edges, an FEC reset, the first
       cycle after each reset, both modes.
   * - R13
     - One driver feeds a load at 60 um and one at 100 um along one channel.
       The shorter branch gets a 40 um U-shaped detour whose open end lies
       next to the longer branch's straight guide. The router follows the
       union of the net's guide boxes, reaches the near load along the other
       branch in 60 um, and the level spread is 67% against 5%. A rule that
       only keeps a detour's own legs apart does not stop it, and trim would
       guide it again the same way.
     - serious
     - The branches of one net are planned together. Detours start only after
       the branches separate, and from there every branch stays at least one
       gcell from every other branch of the net. Trim follows the same rule.
     - The planner unit test of two branches along one channel, the structure
       checker on synthetic problems, the guide check, and the routed level
       lengths.
   * - R14
     - The router's access point moves each end of a branch by up to 0.4 um
       (seen on the reduced chip). Two branches of a level with different
       drivers can then differ by 1.6 um, 9.2% of a 32-gcell (18.2 um) level,
       where the minimum length assumed 0.8 um. The CI run of ``9c08395``
       then routed the reduced chip's two level-1 branches of one driver
       0.62 um long and 0.60 um short of plan (6.7%). On arrangement two at
       ``2ce2586``, two first repeaters of clk_func's six-way level stood
       0.54 um apart in x and y on one shared run; the router reached one
       through the other's pin and made that branch 1.2 um long, a spread of
       6.37% that trim's second guiding did not change.
     - serious
     - The minimum level length is 27.4 um, within whose 5% the 1.22 um seen
       fits. Each first repeater's pin keeps 4 gcells from the first pieces
       of the other branches of its net, by a shift of the common cut, by a
       fork off the sibling's run 4 to 8 gcells before the cut, or by
       another way at the cut's steps from the driver. A parallel run alone
       was tried first: at ``1fdecba`` the router joined the moved load to
       its sibling's, 4 gcells off, and routed it 4.6 um long (18.9%). Two branches of
       different drivers can still differ by up to 1.6 um (5.8% of 27.4 um,
       6.0% over the shorter branch); planning to the router's access points
       is not done.
     - ``unit.clearance``, the judged level spread of the reduced chip, of
       arrangement two and of arrangement one.
   * - R15
     - A level whose natural length is 12 gcells is raised to the 32-gcell
       minimum, so every branch is 20 gcells short, past the 14-gcell siting
       limit, and gets a detour that the router can cut (2.5 um seen, 16% of
       such a level).
     - serious
     - The limit is 40 gcells (22.8 um). With 14 the case occurred on the
       reduced chip: a 16-gcell shortfall got a detour 8 gcells deep, which
       the router cut from 18.6 to 13.2 um (37% spread). The limit stays
       because a leaf moved far beyond its port lengthens its final stage as
       much; without one, final stages of the synthetic problems broke. A
       level whose branches fall short by more keeps its detours, and they
       can be cut.
     - The reduced chip's judged level spread, and the synthetic problems'
       structure checks.
   * - R16
     - The slew window widens by half up to four times (5 to 25 ps), and
       each ps of port slew inside it shifts a partition's own delay by about
       0.5 ps, so ports fitted within the quarter-bar limit can together
       exceed the bar with none reported ``final_out_of_range``.
     - serious
     - No fix, for the bound that the release run gives. Its ports' slews
       spanned 13.4 ps at SS and 3.5 ps at FF, the FEC copies' latencies
       followed their port slew by 0.38 and 0.23 ps per ps, and the judged
       latency less the tool's varied by at most 1.6 ps at SS and 2.8 ps at
       FF over the eight instances, 4% and 9% of the bars. Charging the
       slew's effect to each port's distance is left open.
     - The judged cross-partition skew, and the per-instance comparison in
       runs/release-arrangement1.md.
   * - R17
     - The arcs' midrange runs early by half the gap between the arcs' span
       and the internal skew: 3.35 ps for the FFT against 2.1 ps for the FEC
       at SS on arrangement one, 1.2 ps of bias between the two.
     - minor
     - With a ``sink_skew`` record, a sink's insertion delay is its maximum
       clock tree path less half the internal skew, the midrange of the late
       arrivals.
     - The plan checker's latency check, and the judged skew.
   * - R18
     - An internal skew given for the FFT at FF only leaves its SS bar at the
       arcs' span, 32.6 ps instead of 25.9 ps, so the report reads met for a
       28 ps skew that the judge fails.
     - serious
     - Once one internal skew is given, every partition master needs one at
       every corner, and one wider than 1.05 times its arcs' span plus 0.5 ps
       is refused as stale.
     - The Tcl tests of a partial and a stale internal skew.
   * - R19
     - Sibling loads four gcells apart could share a gcell of their pins'
       guide stacks, which would let the router reach one load along the
       other's stack.
     - minor
     - None needed: guide stacks a pin in its own gcell only, and siblings
       keep three gcells apart.
     - The guide check on the toy chip.
   * - R20
     - The stage table's wire capacitance came from a test wire with a
       neighbour on each side at double spacing, 0.159 fF/um on M6. The
       routed trunk nets of arrangement one measured 0.095 to 0.111 fF/um,
       so the wire-heavy stages were predicted 15 to 20% slow and the ports
       70 to 80 ps late at SS. The error differed between the two clocks,
       which drive different mixes of cell and wire, and trim's refit, which
       carries each port's measured error into a stage of another make-up,
       then chose root stages that it predicted no better than the trunk as
       built (run 6: 18.76 ps at FF, 71% of the bar).
     - serious
     - The wire records come from a lone test wire (0.095 fF/um on M6). The
       predictions after trim then agree with the measured ports within
       1 ps. The divided clock's root arrival, timed from the placed wires,
       is still 38 ps late at SS and 17 ps at FF, so the plan before trim is
       off by that much between the clocks and trim's refit removes it.
     - ``reduced.wire_rc``, which holds the routed trunk's capacitance per
       um to 0.9 to 1.35 times the stage table's (1.12 on the reduced chip
       and on arrangement one, 0.63 with the old table), the predicted and
       measured arrivals in the report of arrangement one, and its judged
       skew at both corners.
   * - R21
     - Extract timed each trunk root with the partition ports off the root
       net and no trunk cell on it, so the root driver, and through the
       shared mux the divider, ran unloaded. On the reduced chip the divided
       clock's root arrived 10.2 ps later at SS than planned (168.1 against
       157.9 ps), and the routed trunk missed the skew bar at SS before trim
       (24.62 ps against 20.44).
     - serious
     - Extract times every root a second time with the largest candidate's
       input as a probe load on every root net, with a full timing update,
       and the planner takes the root arrival and slew between the two at
       the load of its first root cell and wire. The divided clock's root
       then came within 2.5 ps.
     - ``reduced.before_trim``, the judged skew of the routed trunk before
       trim on the reduced chip in CI, and the release run of arrangement one
       (runs/trunk-small.md, runs/release-arrangement1.md).
   * - R22
     - The extract of the first version timed the divider's placed nets with
       the platform's placement estimate (0.173 fF/um), where they route at
       about 0.11, so the divided clock's root read 37.6 ps late at SS on
       arrangement one and the trunk read 169% of the bar before trim.
     - serious
     - The nets that the trunk balances against but does not build are
       timed with the stage table's wire model, and the test chips place the
       mux, the divider and its buffer together at the clock ports, so those
       nets are a few um long.
     - The release run of arrangement one and ``reduced.before_trim``.
   * - R23
     - Trim guided again every branch routed more than 2% off its plan,
       among them root links of under 1 um that the router took straight, and
       applied any refit that gained 0.5 ps, so a trunk within the bar was
       rerouted for nothing (12 to 13 minutes on arrangement one).
     - minor
     - Only branches of tree and repeater levels with two or more branches
       are guided again, since the spread counts against the structure bar
       there. A trunk that meets the bar as routed is kept unless a refit
       gains 10% of the bar.
     - The unit cases ``refit.keeps_trunk_within_bar``,
       ``refit.refits_large_gain_within_bar``, ``refit.reguides_shared_level``,
       ``refit.leaves_root_link`` and ``refit.leaves_final_wire``.
   * - R24
     - With every data port bounded by ``set_max_delay
       -ignore_clock_latency`` and no hold check, no port path saw the
       trunk's insertion delay, which rose from about 390 ps (stock tree) to
       870 ps at SS, so the side bar could not show what the trunk did to
       the ports.
     - serious
     - The ports are a board interface with input and output delays, min
       and max, against the board clock at the clock port, hold checked and
       clock latency counted (doc/test_chip.rst). The judge lists the port
       paths apart and counts them among the other violations.
     - The ``ports`` records of the judge on both chips, baseline and trunk,
       and the other-violation bars.
   * - R25
     - Routed trunk wires measure 1.14 times the stage table's capacitance
       per um (median on the reduced chip, 1.17 on its 166 um root route),
       so a long unrepeated root route ends at a steeper slew than planned
       and the cell it drives runs slower. On the reduced chip the FEC
       ports arrived 16 ps late at SS before trim, the routed trunk read
       102% of the bar, and the judge 23.69 ps against 20.44.
     - serious
     - Open. A lone test wire in the core among the power grid measures
       0.1005 fF/um on M6 against 0.0951 at the die corner, a third of the
       gap. Trim's refit removes the error (6.91 ps judged after trim).
     - ``reduced.before_trim``, which fails at SS, and ``reduced.wire_rc``.
   * - R26
     - The two roots share the mux, and the probe loads every root net at
       once, so the load of the functional clock's first cell is charged to
       the divided clock's slope and scaled by the divided clock's own first
       cell. With a BUFx2 2 um from the mux and a BUFx24 2 um from the
       divider's buffer, a cell model puts the divided clock's root 9.6 ps
       late at SS (3.8 ps at FF); with a BUFx24 50 um from the mux, 35 ps
       early. A refit that changes one clock's first cell moves the other's
       root unseen.
     - serious
     - Extract probes each root net alone at two loads (problem format 2),
       and every root's arrival is taken from the loads on every root net,
       piecewise linear, in the fit, the predictions and the refit, with the
       clocks fitted in the order of their dependence. One probe load per
       net left 2.5 ps at SS with a first cell 50 um from the mux; two leave
       0.2 ps, and 0.07 ps with a BUFx2 2 um from the mux.
     - ``unit.root.probes_per_net``, ``unit.root.probe_order``,
       ``unit.formats.root_probes``, and the extract check of the reduced
       chip's probe loads. Arrangement one's extract found two faults of the
       first code: the second load was taken at a sink pin's capacitance
       (537 fF), and the order read a dependence from a root's own record
       rather than from its probes. Both are fixed, with tests that fail on
       the code before. The judged skew before trim with the fix is not yet
       measured on either chip.
   * - R27
     - A refit is applied on its prediction alone and the rerouted trunk is
       never timed again. A trunk at 105% of the bar whose refit predicts
       103% is rerouted, and one final wire that routes 10 um short moves
       its port by 1.4 to 4.0 ps at SS, so trim can finish worse than it
       started.
     - serious
     - Trim extracts the rerouted chip, times it again one process per mode
       and corner, and keeps whichever database meets more bars, then has
       the lower skew figure, the narrower widest level and fewer
       violations. Its outputs always rebuild the kept database, and a
       failed reroute keeps the routed chip.
     - ``unit.choice.lower_skew_kept`` and ``unit.choice.bars_beat_skew``,
       and trim's choice on the reduced chip.
   * - R28
     - A trunk kept because its refit gains less than 10% of the bar writes
       no change records, so a tree level routed 6% long, which fails the
       structure bar, is never guided again.
     - serious
     - Trim guides a level again by its routed spread, whatever the refit
       decides, and a kept trunk then writes guide records alone.
     - ``unit.refit.reguides_kept_trunk``, and the judged level spread on
       both chips.
   * - R29
     - A branch more than 2% off is guided again alone, and the router can
       cut its detour on the reroute, which trim does not measure; on the
       reduced chip the router's own pin jogs put both level-1 branches more
       than 2% off with a spread of 4.55% that passes.
     - minor
     - The trigger is the level's routed spread over 4%, and every branch of
       that level more than 2% off is guided again. The rerouted lengths are
       still not measured again by trim; the judge measures them.
     - ``unit.refit.reguides_shared_level`` and
       ``leaves_level_within_spread_limit``.
   * - R30
     - The root fit can raise the target by up to 180 ps at SS, so a trim
       after the last hold repair can take the insertion delay from 700 to
       880 ps, where an input path shorter than 44 ps fails hold at SS
       against the board's earliest launch.
     - serious
     - The planner has an insertion ceiling per mode and corner, from the
       latest port arrival that the port paths' hold and setup slacks allow
       (read by extract, and by trim on the routed chip) or a configured
       limit. A raised target stays a quarter of the bar below it, a plan
       over it warns and marks its ``ceiling`` record missed, and a refit
       that adds excess over it is applied only to take a missed bar to met.
     - ``unit.refit.ceiling_bounds_raise``, ``unit.refit.ceiling_cannot``,
       the port records and other-violation bars of the judge.
   * - R31
     - The board budgets in the test chip document left out the 5% derate:
       hold holds to an insertion delay of about 840 ps plus 0.9 times the
       input path at SS, not 900 ps, and the output budget is about 1143 ps.
     - minor
     - The test chip document gives the derated figures.
     - The judge's port records.
   * - R32
     - The FEC port constraints assume the board's half-rate clock in phase
       with ``clk_div2``. One period out of phase, an FEC output has about
       1200 ps less, which the constraints do not check.
     - minor
     - The phase is listed as a board assumption: the board releases the
       chip's divider reset and its own together.
     - None; a board assumption.
   * - R33
     - The nets that the trunk does not build route on the lower layers with
       the default rule, where the stage table's lone M6 and M7 wire gives
       about 20% less capacitance and far less resistance. With the divider
       52 um from its buffer, that puts its root about 8.6 ps early at SS.
     - minor
     - With the clock-generation group these nets are a few um long, under
       1 ps. A top whose divider is far from its buffer still needs a model
       of the lower layers.
     - The clock group placement on both chips.
   * - R34
     - The stage table's wire is a lone wire, and routed trunk wires lie
       beside other trunk wires and power straps. On the release run of
       arrangement one, root routes beside the level-1 nets coupled up to
       5 fF a net at double spacing, and the ports arrived 17 to 25 ps later
       at SS than planned; without that coupling the same chip reads within
       0 to 5 ps of the plan. On the reduced chip a root route laid on a row
       of M6 straps measured 0.110 fF/um, 23% over the table.
     - serious
     - Extract writes the straps of the trunk layers, and root routes and
       final-stage wires keep a gcell clear of other trunk wires and straps
       where their planned steps allow. Tree levels are not held apart.
     - ``unit.runs``, ``before_trim`` on the reduced chip, and the runs in
       runs/trunk-small.md and runs/trunk-arrangement1.md.
   * - R35
     - A long unrepeated root route ends at a steep slew, so a capacitance
       error on it moves the cell it drives as well: 166 um planned to end at
       44 ps ended at 58 ps on the reduced chip, and the BUFx4 it drives ran
       3 ps slower.
     - serious
     - A root route's repeaters hold its slew to half the slew limit.
     - ``unit.plan.root_route_repeaters`` and ``unit.root.route_half_slew``.
   * - R36
     - The root fit chose detours from a list with steps of up to 64
       gcells, so the divided clock's root on the reduced chip kept a 5.5 ps
       error and the plan predicted 5.7 ps of skew before any routing.
     - minor
     - The six best chains are scored again at every even detour between
       their best coarse neighbours.
     - ``unit.root.detour_off_list``.
   * - R37
     - The fit chooses a detour before the root cells stand. When the
       channel then has no room for it, the build dropped the detour to none
       with a warning, and one reduced-chip plan then left its four ports
       18 to 19 ps from the target and out of range. Odd detours can never be built, since every path
       between two gcells has the same parity.
     - serious
     - Detours are even. A detour with no room caps that clock's detours at
       the longest found by halving, and the roots are fitted and built
       again.
     - ``unit.root.detour_capped``.

   * - R38
     - Only the A* base path of a root route or final wire keeps clear of
       straps and trunk wires; the detour legs added after it do not. On
       arrangement one, clk_func's root route took a 146-step detour whose
       leg ran 42.75 um in M7 in the 0.352 um gap between a VDD and a VSS
       strap, while clean columns lay 2 to 8 gcells east.
     - serious
     - A detour's loops are ranked by charged steps per added step, then
       depth, width and nearness to the driver, and the detour is laid again
       deepest first without the charge when the clean loops use up the
       room. A waypoint way out and back takes the fewest charged steps
       among its shortest ways. A root route's detour is laid the same way,
       and again without the charge when its loops fail the guide checks.
     - ``unit.charge.loop_off_strap``, ``unit.charge.loops_fall_back`` and
       ``unit.routing_env.detour_legs_clear_of_straps``.
   * - R39
     - When the clean route is longer than the planned steps, the shortest
       path is taken, blind to straps: with both ends in one strap band 300
       steps apart and a planned detour of 2, every step runs along the
       strap pair, where a clean route of 304 steps runs along none.
     - minor
     - A root route takes a clean route up to 4 steps over its planned steps
       with no detour and is predicted as built. Beyond that it raises its
       clock's least detour and the root stages are fitted again. A final
       wire takes the clean route only within its planned steps (R49).
     - ``unit.routing_env.clean_route_within_allowance`` and
       ``unit.routing_env.clean_route_beyond_allowance``.
   * - R40
     - The detour cap's halving starts at none, so a clean route already k
       steps longer than the shortest path caps any request below k to
       none. Every round fits every clock again, so a clock that built
       cleanly can lose its detour to another clock's cap, and the last
       round builds a capped clock with no detour rather than the cap.
     - minor
     - The halving starts at k when the clean route is laid with no loop,
       and the last round builds a capped clock with its cap. The refit of
       every clock in every round stays, since the root stages align the
       clocks with each other.
     - ``unit.root.detour_capped`` covers the cap itself. No case yet
       starts the halving at k.
   * - R41
     - Tree levels are not held clear of other clocks' trees or of straps.
       On arrangement one, a level-2 branch of clk_div2 shares a gcell row
       with one of clk_func for 40.6 um, and two clk_div2 branches of one
       level run 67 um beside an M6 strap pair while their siblings run
       beside none, about 1.2 ps between FEC ports before trim. Clocks
       balanced to arrive together also see crosstalk that static timing
       does not.
     - minor
     - Tree branches take, among the ways of fewest steps and then fewest
       gcells without a site, the one of fewest charged steps, against a
       map of the straps, the clocks planned before and the clock's earlier
       levels. Each level is matched with and without the charge (R51). A
       step is charged at either of its ends, because a step that left a
       strap's last gcell went uncharged one way and charged the other.
     - ``unit.charge.tree_branch_clear`` and
       ``unit.routing_env.tree_level_clear_of_straps``.
   * - R42
     - The 4% reguide trigger lies below the router's own pin jogs on a
       short level: 1.22 um on a 27.4 um level is 4.45%, and guiding it
       again gives the same guides and the same jogs, at the cost of a
       detailed reroute.
     - minor
     - A branch is guided again only when it is off its plan by more than
       the pin allowance of 0.70 um plus 2%, within a shared level spread
       over 4%.
     - ``unit.refit.leaves_jogs_within_allowance``.
   * - R43
     - A final stage that cannot be built as the fit chose it is built with
       another option, and the plan's prediction then moves without a
       warning. On arrangement one at ``2ce2586`` the fit predicted a spread
       of 0.38 ps and the built plan left two FEC ports 14 to 21 ps from the
       target, listed as ``final_out_of_range``. At ``088262f`` the same
       fallback put u_fec2 and u_fec3 15 ps late, 15 of the chip's 19.13 ps
       before trim, and blocked trim's refit (runs/arrangement1-before-trim.md).
     - serious
     - The planner warns for every port built more than 0.5 ps further from
       the target than fitted, keeps the failed options as unbuildable, fits
       and builds the root and final stages again at most twice, and keeps
       the build whose worst port is nearest the target. A final wire built
       longer than fitted is left to the routing rules and is not a moved
       port.
     - ``unit.root.moved_final_rebuilt``, and the plan of arrangement one's
       frozen start, where three builds took the worst port from 22.41 to
       0.18 ps off the target and the planned spread from 17.43 to 0.23 ps
       at SS (runs/arrangement1-before-trim.md, planner only, not routed).
   * - R44
     - The shift of the common cuts could move the first cut forward past
       the reach of the level's cell at its fan-out. On arrangement two the
       first piece of clk_func's level already sits at the reach of BUFx4 at
       fan-out 6 (26.4 um); a shift of two gcells that gave the clearance
       would make it 27.67 um, 61.4 to 62.1 ps of slew at SS against the
       60 ps limit, and nothing checks the slews after lay-out.
     - serious
     - No shift makes a piece longer than planned or than its cell reaches,
       at the level's fan-out for the first piece and at fan-out one behind
       a repeater.
     - ``unit.clearance``, and the judged slews on the trunk of arrangement
       two.
   * - R45
     - A first cut moved for clearance could take a gcell nearer the driver
       than the cut, whose piece then needs a detour. With the three
       shortest-path candidates of clk_func's b4 without a free site, the
       rule would take a gcell 44 steps from the driver for a 46-step piece;
       a router cut of that 1.14 um detour alone is 4.3% of the level, and
       6.9% with the other branches' jogs, under the guide check's 5%.
     - serious
     - The moved cut lies at exactly the cut's number of steps from the
       driver, so the piece ahead stays a shortest path. Where no such gcell
       has a free site, the repeater stays with a warning rather than
       growing the level, because growth adds detours too.
     - ``unit.clearance``.
   * - R46
     - A clearance of 3 gcells does not keep two pin accesses apart. The
       specification gave a guide stack over the gcells within two of a
       pin's gcell, while guide uses a reach of none. Pins in gcells 3 apart
       can also lie 1.14 um apart, not 1.7 um, and with accesses that reach
       a gcell beyond their own, 3 gcells leave the two reaches touching.
     - serious
     - The clearance is 4 gcells between pin gcells, which leaves a free
       gcell between two accesses reaching a gcell beyond their own. The
       specification now gives the stack as the pin's own gcell.
     - ``unit.clearance``, and the routed level spread of arrangement two.
   * - R47
     - The proposed minimum of 27.97 um for every piece is shorter than the
       50 steps it imposes (at least 28.5 um from pin to pin), so a cell
       reaching 28.2 um passes the test and breaks the slew limit at 50
       steps, and a level of 148 steps with two repeaters has no legal cuts.
     - minor
     - The minimum for every piece was dropped from the change. Clearance
       alone fixes the observed case, and a first piece stays limited by
       its cell's reach.
     - None needed, the rule is not in the planner.
   * - R48
     - On the nine-partition synthetic problem with seed 7, sink_skew
       records and three ports 30 ps slower at SS, the plan leaves u_part7
       beyond its corner's limit (a quarter of the bar) without listing it
       ``final_out_of_range``. The same happens at ``4a800c5``, before the
       clearance rule.
     - minor
     - The listing was right: u_part7 had no final stage and was listed
       ``blocked_channel``, and the test counted it against the limit. Its
       lower edge lies at y = 249.480 um, on the centre line of gcell row
       115 (2.16 um gcells), and that centre, computed as 249.48000000000002
       in doubles, fell inside the partition, which removed the access
       gcell. Seeds 16 and 20 have the same tie on three more ports. The
       channel graph now compares gcells and obstacles in half nm, and a
       port with another reason is never listed ``final_out_of_range``.
     - ``unit.channel.edge_on_centre_line``,
       ``unit.channel.access_synthetic_ties`` and
       ``plan.final_out_of_range_sink_skew``, which SEED=7 runs on seed 7.
   * - R49
     - The rule for R39 let a final stage wire take a clean route up to 4
       steps over its planned steps. On a final wire the length tunes the
       port. At SS a BUFx4 wire costs 0.20 to 0.27 ps/um, so 4 steps move
       the port by 0.45 to 0.62 ps against the fit's grain of about 0.23 ps,
       and its slew moves too, while nothing fits the port again.
     - minor
     - A final wire takes the clean route only when it is no longer than
       the planned steps, and otherwise the shortest path with a charged
       detour, so it is built at its chosen stage's length.
     - None yet. No case builds a final wire whose clean route is longer
       than planned.
   * - R50
     - A final wire built 4 steps long by the rule of R49 moves its port
       past the fit's 0.5 ps threshold for a port built with another stage
       than fitted. That rule excludes only stages that failed to build, so
       its rebuilds repeat the first build, cost two root fits, and can list
       the port with a false detail.
     - minor
     - The fix of R49 owns the case. A final wire is never built longer than
       its stage, so the rebuild rule never meets it.
     - None yet, as for R49.
   * - R51
     - The rule for R41 took the fewest charged steps for each branch, but
       R41's fault is the difference between siblings. Two sibling branches
       of 118 steps that both run beside an M6 strap pair couple alike. When
       only one of them can move off it, the rule moves that one and makes
       the 1.2 ps difference that R41 names.
     - minor
     - Each level is matched with and without the charge, and the matching
       with the smaller largest difference of charged steps between its
       branches is kept, then the one with fewer in all. A search over every
       mix of sibling ways was not taken, as its cost grows with their
       product.
     - None yet. No planner case with a strap beside one sibling only.
   * - R52
     - The specification did not say what the last round does with a root
       route whose clean route exceeds its planned steps by more than 4, and
       the root stages are built at most three times.
     - minor
     - In the last round such a route is built on the shortest path with
       its fitted detour, and the plan warns. The fit's starting point is
       held within the least detour and the cap, because a start below the
       least detour scored best in every round and the route was never
       fitted its clean excess.
     - ``unit.routing_env.clean_route_beyond_allowance`` raises a least
       detour.
   * - R53
     - A refit that adds excess over a port's ceiling was to be refused
       whatever it gained on the skew bar. A routed chip at 105% of the SS
       bar with u_fft0/clk 0.48 ps before its latest arrival, and a refit
       that meets the bar at 60% with the port 0.22 ps after it, would have
       left the bar missed for a 0.23 ps hold violation that counts among
       the port violations.
     - serious
     - The ceiling bounds the refit's target as it bounds a plan's. A refit
       that adds more than 0.1 ps of excess is applied only when it takes a
       missed skew bar to met, with a warning that gives both excesses and
       both spreads, and is refused with the same warning otherwise.
     - ``unit.refit.ceiling_excess_meets_bar``,
       ``unit.refit.ceiling_excess_kept_within_bar``.
   * - R54
     - The configured ``latency_ceiling`` was to be the least of itself and
       the ports' ceilings, so it could only lower them. With a port ceiling
       of 672.7 ps read before hold repair and 900 ps configured, the
       ceiling stayed 672.7 ps and the plan was marked missed.
     - minor
     - A configured ceiling replaces the ports' ceilings in its mode and
       corner, and the plan is then met when every predicted latency stays
       under it.
     - ``unit.refit.configured_ceiling_replaces``.
   * - R55
     - A root net load beyond the second probe load is taken along the line
       of the two probes. With a partition port left on the functional
       clock's root net and 60 um of wire (16.5 fF at SS), the cell model
       puts the divided root 5.5 ps later than that line, 21% of
       arrangement one's SS bar.
     - minor
     - The planner keeps the line and warns for every root net, mode and
       corner whose load passes the second probe load, with both loads.
       Trim measures the real arrivals and a refit works from them.
     - ``unit.root.probes_beyond_second_load``.
   * - R56
     - A gcell centre on the edge that a partition shares with an abutting
       routing blockage lies on both edges, so the whole-nm rule left it
       free, although the gcell lies wholly within the two obstacles and
       has no track.
     - minor
     - A gcell is removed when its centre lies inside the union of the
       removing obstacles, which is when each of the four quadrants around
       it lies within one of them.
     - ``unit.channel.abutting_blockage``.
   * - R57
     - A pin allowance of two gcells (1.14 um) lets a level miss the spread
       bar with no branch guided again, by up to 12.3% on a 27.4 um level.
       A router cut of 1.14 um beside a 0.6 um jog on a 26.5 um level
       spreads 6.9%, and both branches lie within their thresholds of
       1.67 um. The routed trunks bound plain jogs at 0.70 um.
     - minor
     - The allowance is 0.70 um, the largest plain jog measured, and a
       shared level spread over 5% always has its branch furthest from the
       median of its routed lengths guided again.
     - ``unit.refit.reguides_level_outlier``.
   * - R58
     - The report and trim's choice held a spread to 5% after rounding it
       to hundredths, as the judge does, so a level of 26.000 and
       27.301 um (5.0038%) was met where the requirement asks the lengths
       to agree within 5%.
     - minor
     - The report and the choice compare the unrounded spread with 5% and
       print two decimals for you to read only. The judge's rounding is
       fixed apart.
     - ``unit.choice.spread_held_unrounded``.
   * - R59
     - The skew figure of trim's choice could be read per clock, which
       misses the skew between the FFT on one clock and the FEC on the
       divided clock that the root stages align.
     - minor
     - The figure takes every port of every clock together, per mode and
       corner, as the refit does.
     - ``unit.choice.skew_over_every_clock``.
   * - R60
     - Trim's choice did not count the port ceilings, so a rerouted chip
       whose ports route later than the refit predicted, past their latest
       arrival, could be kept on a lower skew figure.
     - minor
     - The rerouted chip's violations also count every port, mode and
       corner whose measured excess over its ``port_ceiling`` grew by more
       than 0.1 ps. Without ceiling records the choice is unchanged.
     - ``unit.choice.grown_excess_counts``.
   * - R61
     - In a channel two gcells wide, the case ``narrow_channel`` left two
       of its four ports ``no_site``. Plain wires were bounded by the room
       for their detours, but tail and split wires were offered up to 78
       and 30 steps of detour, and the fit ranks stages by error alone. The
       stages that can be built, with their wires on the shortest paths,
       ranked past the 64 attempts a port is given in each try.
     - minor
     - The longest detour of each tail and split wire is found from the
       geometry when its cells are placed, with the margin round their
       pins, and no stage beyond it is offered. A port that none of the
       tries builds then tries the stages whose wires all take their
       shortest paths before it is ``no_site``.
     - ``unit.charge.narrow_channel``.
   * - R62
     - The report grouped branches by the plan's level index. On arrangement
       two it printed a repeater level of the final stages at 15.8% and
       counted it as a shared level over 5%, lumped the root chain and a tap
       into a level of 52755.6%, and so disagreed with the judge, whose
       structure and spread were met.
     - minor
     - The report forms its shared levels as the judge does, from the root
       pin to the last shared node, through the planner's ``levels``
       command, and lists the final-stage levels, each port's final length
       and the detours the router cut apart. The 15.8% line is now a final
       level of 15.78%, explained by two cut repeater pieces.
     - ``unit.choice.levels_as_the_judge_counts``, and the reduced chip's
       report against its judged levels.
   * - R63
     - On arrangement three both root routes ran 90 um beside ``u_fec1``'s
       halo, where the third repeater's cut had no site within 3 gcells.
       Every laid detour failed that check, the fallback built the route
       without it, placing the repeater failed, and the plan built no trunk:
       0 cells and 9 ports ``no_site``. In review, a 0.6 um placement
       blockage across the clock corner's channel cut the corner off a route
       on sited gcells alone and gave the same result, and two keep-outs made
       the sited route 472 steps longer than the shortest path, past the
       256 steps that the fit scores.
     - serious
     - The root route stands by a route that charges each gcell without a
       site 10 steps, laid when the clean and shortest routes leave a cut
       without a site. Its excess raises the clock's least detour and starts
       a capped detour's halving. A sited route beyond the fit's detours is
       built in the last round with a warning, and is not fitted.
     - ``unit.root.sited_route_over_partition``,
       ``unit.root.sited_route_corner_sources``, ``unit.root.sited_route_none``,
       and arrangement three's runs (runs/arrangement3.md). The review's
       blockage case was planned by hand: 51 cells, nothing unbalanced. The
       472-step case is not covered by a test.
   * - R64
     - Arrangement three's clk_func has five ports at fan-out 3 by 2, so one
       pseudo-sink. Sited at the farthest gcell that the whole tree reaches,
       it followed its sibling's branch for 85 um, its first repeater stood
       1.35 um from the sibling's, and guide refused the two branches.
     - serious
     - A pseudo-sink goes to the farthest gcell within the level length that
       a way leaving the tree at its driver reaches, and is routed that way.
     - Arrangement three's third and later runs passed guide on that net. The
       synthetic checks ``pseudo_sinks`` and ``first_repeaters``, written from
       the rule, fail on the planner before it on ``i6_s2`` and ``i10_s2``
       and pass now. Open: on ``i100_s9`` two of 28 pseudo-sinks still share
       a sibling's way (a listed miss). In review, the siblings' own detour
       loops next to the driver left the pseudo-sink no clear way in 173 of
       300 open-field trials, so the rule before applies there. A clear way
       one gcell from a sibling can still leave the first repeaters 2 gcells
       apart, and a clear gcell in a dead end can leave the branch short of
       its level.
   * - R65
     - A repeater cut at the foot of a detour hook, or at the start of a
       detour loop, put the repeater's pin gcell beside another leg of its
       branch. Guide refused one such branch, and on arrangement three's fifth
       run the router joined another pin to the hook's other leg, so that
       piece routed 76.6 um against 85.2 um and the level spread 10.88%.
     - serious
     - Every pass of the common cut shift refuses a cut whose pin gcell beside
       it in x lies beside another leg of the branch, and when no shift gives
       every branch a site the nearest shift that keeps every pin off its legs
       is taken.
     - Arrangement three's fourth and later runs passed guide. The synthetic
       check ``repeater_pins``, written from the rule, fails on ``i100_s9``,
       ``i64_s17`` and ``i36_s5`` (42, 23 and 5 of 316, 168 and 68
       repeaters), listed misses. The review showed the same fault at pins
       that the rule does not cover: a cut whose branch was routed another
       way for a site, a level driver whose cell shrank after siting, and a
       leaf's input pin. Holding the check in the third pass as well moved
       arrangement three's cut, but the branch rerouted for a site then gave
       guide a 105-gcell shortcut against 171, so it was taken back. The fix
       the review proposes, checking every pin against the final pieces once
       they are laid out, is not built.
   * - R66
     - With a plan that built no trunk, trim's figures read a skew of 0.00% of
       the bar, and the report stopped on a missing level record instead of
       listing the unbalanced paths.
     - minor
     - No skew is shown when no port is balanced, and no level when there is
       none. The report writes the port timing and the unbalanced paths of a
       plan without a trunk.
     - The first run's chip reported by hand (runs/arrangement3.md), and
       five ``synthetic.choose`` cases of the figure forms, four of which fail
       on the planner before the fix.
   * - R67
     - The stock global route's incremental pass after the stock repair
       stopped with GRT-0232 on the final wire into a partition pin that opens
       into the narrow channel, where the first pass had routed it only by
       dropping the trunk rule.
     - serious
     - The trunk rule is held back during the stock global route, whose
       trunk routes the planned guides replace, and given back to the same
       nets before guide.
     - Arrangement three's fourth and later runs passed the stock global
       route.
   * - R68
     - On arrangement two with the partitions hardened again, the last piece
       of a repeated clk_func branch turned a detour hook one gcell above its
       repeater's output pin. The pin lay a gcell off the piece's first
       gcell once the cell was placed, and guide refused the plan, because
       the router would join the pin to the hook's far leg.
     - serious
     - After the fit, when every cell is placed, each branch that is the one
       branch of its net is traced along its wire from its driver pin to its
       load pin. Where a leg runs beside another leg of the same wire, the
       branch is laid again between the same gcells at the same steps, with
       the way and its detours kept off both pins, or listed as a fault when
       no such way exists. Branches of nets with siblings are left as they
       are and warned of.
     - The synthetic check ``own_legs``, written from the guide's rule, fails
       on the plan of arrangement two's problem (``tests/cases/arrangement2``)
       from the planner before the fix and passes after it. It runs on every
       synthetic problem too.
