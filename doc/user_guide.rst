sinope user guide
=================

sinope builds the top-level clock trunk of an ASAP7 chip made of hardened
partitions. You give it the placed top, the Liberty of every corner and an
SDC per mode. It places a symmetric tree of buffers in the channels between
the partitions, guides the router along the planned wires, and after routing
and extraction trims the final stages so that every partition instance sees
the clock at the same time at both corners and in every mode.

The tool is one command with a step for each stage of the flow:

.. code-block:: sh

   bin/sinope extract      -config trunk.tcl
   bin/sinope characterize -config trunk.tcl
   bin/sinope plan         -config trunk.tcl
   bin/sinope replay       -config trunk.tcl -db 3_place.odb -out 4_cts.odb
   # the stock global router runs here
   bin/sinope guide        -config trunk.tcl -db 5_1_grt.odb
   # the stock detailed router, fill and extraction run here
   bin/sinope trim         -config trunk.tcl -db 6_final.odb -out trimmed.odb
   bin/sinope report       -config trunk.tcl -db final.odb -spef final.spef

The specification gives every option and file format. Build the planner
once with ``make planner``.

Setting up
----------

The configuration is a Tcl file of ``set sinope(KEY) VALUE`` lines. This is
the toy chip's, which ``tests/cases/toy/make_toy.tcl`` writes:

.. code-block:: tcl

   set sinope(db) build/tcl-dev/toy/toy_top.odb
   set sinope(corners) {ss ff}
   set sinope(liberty,ss) {... asap7sc7p5t_*_RVT_SS_*.lib ... toy_ss.lib}
   set sinope(liberty,ff) {... asap7sc7p5t_*_RVT_FF_*.lib ... toy_ff.lib}
   set sinope(modes) {func test}
   set sinope(sdc,func) build/tcl-dev/toy/toy_top.func.sdc
   set sinope(sdc,test) build/tcl-dev/toy/toy_top.test.sdc
   set sinope(cells) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
   set sinope(layers) {M6 M7}
   set sinope(ndr) sinope_trunk
   set sinope(prefix) sinope_
   set sinope(slew_limit) 60
   set sinope(work) build/tcl-dev/toy/work

Name the slow corner first. Each corner's Liberty list must hold the
standard cells, any macros and every partition abstract of that corner.
Write each abstract in a session with that corner alone loaded, and from an
SDC without a driving cell on the clock port, or its clock-tree path arcs
will be wrong. Every partition clock pin must carry ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs, because they are what the trunk balances.
The candidate cells must be buffers, weakest first. For trim and report, add
``spef,CORNER`` for the top SPEF of each corner. Trim compares its own
extraction with that SPEF (see Trim below), so extract the routed top with
the RCX rules that trim uses (``sinope(rcx_rules)``, the platform's
``rcx_patterns.rules`` by default) and one model for both corners, as the
test chips' flows do. A SPEF per corner from other models stops trim.

Give each partition's internal skew as its owner measures it, with
``set sinope(internal_skew,MASTER,CORNER) PS`` for every partition master at
every corner (the test chips take it from the ``internal`` column of each
partition's ``export/skew.txt``). The tool then holds the trunk to the same
bar that the flat judge uses and takes each instance's latency as the judge
does. Without these lines it falls back on the span of the abstract's arcs,
a bar about a quarter wider on the FFT at SS.

Extract reads a port ceiling from the SDC's port constraints for every
partition clock port whose instance has port paths. It is the latest arrival at the port that the hold slacks
of the paths from the chip's data inputs into the instance and the setup
slacks of the paths from the instance to the chip's data outputs allow. A
data input is an input with an input delay that is no clock source, and a
data output an output with an output delay. The ceilings are read on
placement parasitics before the flow's hold repair, so a chip whose input
paths are short gets a low ceiling that the repair would raise. When you
know the latest instance latency that your board budget allows, give it
for a mode and corner with ``set sinope(latency_ceiling,MODE,CORNER) PS``.
It replaces the ports' ceilings in that mode and corner, so it can lift them
as well as lower them. With a port ceiling of 672.7 ps from extract and a
configured 900 ps, the ceiling is 900 ps. A mode and corner with neither has
no ceiling.

Running the steps
-----------------

Extract reads the placed database and writes ``WORK/problem``. It traces
every clock from its SDC source to the net that reaches the partition clock
ports, which becomes that clock's trunk root. Read its summary line: the
number of clocks and sinks must match your chip. A ``tap`` record marks the
divider's clock pin and every other top register on a trunk net. A top
register is left on its net and reported as unbalanced.

The roots share the clock mux, so a load on the functional clock's root net
moves the divided clock's root as well. Extract therefore times every root
with a probe load on one root net at a time, the others bare, at two loads.
The first (P1) is the largest input capacitance among the candidate cells,
and the second (P2) adds the capacitance of 60 um of the stage table's wire.
These are the problem's ``root_probe`` records, and the planner takes each
root's arrival from the loads that the plan puts on every root net. Extract
then writes a ``port_ceiling`` record for every port with port paths, naming
the chip port of the path with the least slack, and a ``latency_ceiling``
record for every ceiling in the configuration. With two root nets this makes
five timing updates per mode and corner.

Characterize writes a stage table per corner, ``WORK/stages.ss`` and
``WORK/stages.ff``. Its ``wire`` records give the trunk layers' resistance
and capacitance per um (about 12 ohm on M6 and M7, 0.095 fF on M6 and
0.083 fF on M7), measured with the platform's RCX rules on a wire with no
neighbour. It takes about 20 s a corner.

Plan runs the planner on the problem and the stage tables and writes
``WORK/plan`` and ``WORK/changes``. It takes under a minute on the test
chips, most of it in fitting the root stages at several targets. Look at its
fit lines: the target latency of each mode and corner, the root stage of each
clock with its route detour and largest error, and any ``unbalanced`` line.
A ceiling keeps the planner from raising the target into it. A raised
target is tried only when it lies at least a quarter of the skew bar (and at
least 1 ps) below every ceiling, while the least target is always tried. The
plan holds a ``ceiling`` record for every mode and corner that has a
ceiling, with the ceiling, the port (``instance/pin``) or ``config`` that
sets it, and ``met`` or ``missed``.

When a final stage cannot be built as fitted, the port takes its next best
stage and its latency moves with it. A port that ends more than 0.5 ps
further from the target than fitted has moved. The planner then keeps the
stages that failed for it out of the fit, and fits and builds the root and
final stages again, at most three builds in all. A ``fit: build`` line gives
each build's moved ports and worst port, and ``fit: build K of N kept``
names the build kept, the one whose worst port lies nearest the target.
Only the kept build's warnings are printed.

The planner prints its warnings at the end of its run, each on a line of
its own that starts with ``warning:``.

.. list-table:: Planner warnings
   :header-rows: 1
   :widths: 35 65

   * - Warning
     - Meaning and what to do
   * - ``PORT: final stage built X ps from the target, Y ps as fitted``
     - The port was built off its fitted stage, and the planner rebuilt as
       described above. A moved port of the kept build that ends beyond its
       corner's limit (a quarter of the skew bar, at least 1 ps) is listed
       ``final_out_of_range`` with the detail ``built with another option
       than fitted``. Look at it in the report after routing.
   * - ``PORT: final stage detours come within a gcell of its pins``
     - The stage could only be built without the planner's margin. Guide
       then warns that its guides give a shorter way, or that its legs lie
       side by side, and leaves the wire to trim, which times it as routed.
   * - ``PORT: final stage built outside the port slew window``
     - None of the port's stages inside the window could be built, so the
       best stage outside it was taken. The port then costs only slew
       matching.
   * - ``PORT: final stage built with its wires on their shortest paths``
     - The channel had no room for the detours of any stage tried, so the
       port took the best stage whose wires all run on their shortest paths.
       This happens in narrow channels. Without such a stage the port would
       be listed ``no_site``. Check its distance from the target in the
       report.
   * - ``CLOCK: no room for the root route's detour of N steps, M fit``
     - The channel had no room for the detour that the fit asked, once the
       root cells stood. The clock's detours were capped at M steps and the
       root stages were fitted and built again. The last round builds the
       route with its cap.
   * - ``CLOCK: the root route's clean route is N steps over the shortest
       path, it is built on the shortest path with a detour of D``
     - The route that keeps clear of straps and other trunk wires was more
       than 4 steps longer than planned in the last round, so the route runs on the shortest
       path, where it may lie beside a strap or another trunk wire. Expect
       that clock's ports to arrive late before trim, which measures them.
   * - ``root net NET of CLOCK carries X fF in MODE CORNER, past the second
       probe load of Y fF, so the roots that it moves are predicted early``
     - A load beyond P2 is read along the line through the two probes, which
       puts the roots downstream of that net early. In a cell model of the
       test chip, a port of 8.53 fF left on the functional clock's root net
       put the divided clock's root 1.1 ps early, and 5.5 ps early with 60 um
       of wire. The plan is kept as it is. Trim measures the real arrivals
       and refits from them.
   * - ``PORT arrives X ps after its ceiling in MODE CORNER (SETTER)``
     - Even the least target lies above the ceiling that the chip port or
       ``config`` named in parentheses sets, so the ports cannot all balance
       below it. The planner keeps the least target, writes the plan, marks
       its ``ceiling`` record ``missed`` and ends with status 0. The flow's
       hold repair can still lengthen the input paths, and trim reads the
       ceilings again on the routed chip. If your board budget allows a
       later latency, set ``latency_ceiling`` for that mode and corner.
   * - ``CLOCK: the root route's detour of N steps leaves a repeater with no
       site, so it runs through gcells with sites, M steps over the shortest
       path``
     - Every way of the planned length put a root repeater's cut where no
       site lies within 3 gcells, for example along a partition's halo. The
       route was laid on the way that charges gcells without a site, and the
       clock's least detour was raised to M, so the root stages are fitted
       again. If the line comes in the last round, that clock's root arrives
       late in the plan's predictions and trim refits it. With a clock source
       in a corner, give the root route a channel with rows, or expect this
       line.
   * - ``REPEATER: its pin lies within 4 gcells of another branch of its
       net, which the router may join to it``
     - Two first repeaters of one driver could not be held apart, and the
       router may join one to the other through its pin. Check that level's
       spread in the report after routing.

A root route takes a clean route up to 4 steps longer than planned as it
is, since 4 steps (2.3 um) add about 0.2 fF. A root route whose clean route is
longer still raises its clock's least detour in the earlier rounds without a
warning, and the root stages are fitted and built again. You then see a second root stage
line for that clock with the larger detour. No final wire is offered more
detour than its channel holds, so a port in a narrow channel is fitted to
stages that it can build. A line saying that a repeater was routed another
way to keep clear of its net's other branches is normal.

Extract writes the power straps of the trunk layers into the problem, and
the planner keeps root routes and final-stage wires a gcell clear of them
and of the trunk's other wires where their planned lengths allow. A wire
routed beside a strap or another trunk wire takes more capacitance than the
stage table's lone wire, and its ports then arrive late before trim.

Replay applies the change list to a copy of the placed database. It checks
every record first and prints each failed record with its line and reason.
The database is then left unchanged.

After the stock global router, guide replaces the trunk nets' guides with
the planned ones and checks them. The detailed router then follows them.
Run guide on the global router's own output, because the global router
rewrites the guides of every net it routes. Take the trunk's non-default
rule off its nets for the stock global route and put it back before guide,
as ``flow/trunk/run.sh`` does with ``flow/trunk/ndr.tcl``. The planned guides
replace those routes anyway, and with the rule on, the incremental route
after the stock repair can stop with GRT-0232 at a partition pin in a narrow
channel.

If guide stops on two branches that touch or on legs side by side, the plan
put a repeater's pin next to another part of its net. Plan again after
moving the partition or the blockage that crowds that spot. The README's
known issues list the cases that the planner still produces.

Trim measures the routed, extracted chip, has the planner refit the root and
final stages, applies the delta and reroutes only the nets it touched. Its
detailed reroute runs on ``SINOPE_THREADS`` threads (3 unless you set it),
and it places the fillers after the reroute. It
measures every port in one process per mode and corner, with the slew and
capacitance violations on the plan's branch nets and a port ceiling read on
the routed chip with the flow's repairs in it, and every branch along its
routed wire. The same process that measures the routed lengths extracts the
routed database in memory with ``sinope(rcx_rules)`` and stops with an
error when any net of the plan's branches differs by more than 1% in total
capacitance from the given SPEF of any corner, because two timings compare
only on one extraction.

When the refit cannot build a new final stage for a port, it keeps the
present one and says so in a warning. A trunk that meets the skew bar as
routed is kept unless the refit predicts a spread narrower by 10% of the
bar, and any other trunk unless the refit gains 0.5 ps. The ``refit:`` line
gives both spreads, and says so when the trunk is kept. The refit's target
is bounded by the ceilings as a plan's is. A refit whose predicted excess of
a port over its ceiling is more than 0.1 ps above the measured excess costs
slack that no repair after trim restores. It is applied only when it takes a
missed skew bar to met. The planner warns in both cases, with the port, both
excesses and both spreads, and ends the warning with ``applied to meet the
skew bar`` or ``trunk kept``.

Trim guides a branch again when it belongs to a shared level (see What to
look at) of two or more branches whose routed spread is over 4%, and its
routed length is off its plan by more than 0.70 um plus 2% of its planned
length. The 0.70 um is an allowance for the pins and the detailed router's
own jogs, which come back the same from the same guides. When a level's
spread is over 5%, its branch furthest from the median of its routed lengths
is guided again as well. A ``refit:`` line names every branch guided again.
A root link, a final-stage wire and a piece below the last shared level are
never guided again, since their routed lengths are already in the measured
arrivals.

The router can cut a detour that a refitted wire asks for, so trim does not
trust the refit's prediction alone. It writes the rerouted database,
extracts it into a SPEF, times it again exactly as it timed the routed chip
and keeps the better database. A database meets up to three bars: a skew
figure of at most 100% of the bar over every port of every clock together
in every mode and corner, a widest shared level spread of at most 5%, and
no slew or capacitance violations on the plan's branch nets. The database
that meets more of them is kept. On a tie the lower skew figure decides,
then the narrower level spread, then the fewer violations, and when every
figure is equal the routed database is kept. The rerouted chip's violations
also count every port whose measured excess over its ceiling grew by more
than 0.1 ps. When the delta holds no record beyond its ``design`` record,
nothing is rerouted and the
routed chip is kept. When the reroute leaves routing violations or unrouted
nets, trim warns, keeps the routed chip and still ends with status 0. Trim
prints the figures of both chips and its choice:

.. code-block:: text

   sinope trim: routed chip: skew 51.44% of the bar (func ss), widest shared level 3.15% (clk_func 4), 0 violations
   sinope trim: rerouted chip: skew 25.66% of the bar (func ss, 3.1% predicted), widest shared level 3.15% (clk_func 4), 0 violations
   sinope trim: kept the rerouted chip, whose skew figure is lower (both meet every bar)

The second timing costs about 50 s on arrangement two, against a trim of
1123 s that is mostly the detailed reroute. Trim leaves these files:

.. list-table:: Outputs of trim
   :header-rows: 1

   * - File
     - Rerouted chip kept
     - Routed chip kept
   * - ``-out`` database
     - the rerouted database
     - a copy of the ``-db`` database, or nothing when the two are the
       same file
   * - ``WORK/plan.trimmed``
     - the refit's plan
     - a copy of ``WORK/plan``
   * - ``WORK/delta``
     - the refit's delta
     - a change list with its format line and ``design`` record alone
   * - ``WORK/plan.refit``, ``WORK/delta.refit``
     - the refit's plan and delta
     - the refit's plan and delta, for you to read
   * - ``WORK/measure``, ``WORK/measure.refit``
     - the measurements of the routed and the rerouted chip
     - the same, with ``WORK/measure.refit`` only when a reroute was timed
   * - ``WORK/trim.choice``
     - the figures and the choice
     - the figures and the choice

``WORK/trim.choice`` holds a ``figures`` record for each chip timed and a
``kept`` record with the database kept (``routed`` or ``refit``) and the
reason (``bars``, ``skew``, ``level``, ``violations``, ``tie``,
``no_reroute`` or ``reroute_failed``). The old change list followed by
``WORK/delta`` always rebuilds the database that trim kept, and
``WORK/plan.trimmed`` is always its plan.

Extract times the top's placed nets that the trunk does not build, such as
the clock mux's and a divider's, with the same wire model as the stage
table, and times each root with the probe loads so that the first trunk
cells' loads count. Keep the clock sources together at the trunk root: a
divider register that drives a long placed wire makes the divided clock's
root arrival depend on how that wire routes. Expect the routed trunk to
measure a few percent of the bar off its plan all the same, more where a
root route is long: routed trunk wires measure about 1.14 times the stage
table's capacitance, and the reduced chip's 166 um root route left it at
102% of the bar before trim, where arrangement one measured 25.7%.

After a netlist drop
--------------------

When a partition comes back rehardened with the same outline and pins, keep
the trunk you built. Point the configuration's Liberty at the new views, run
extract and characterize again, then replay the old change list, the plan's
records followed by trim's ``WORK/delta``, on the placed top, and give guide
and trim the plan that trim left (``WORK/plan.trimmed``) as ``WORK/plan``.
Trim then measures the routed chip with the new views and refits the root and
final stages to them. ``flow/trunk/drop.sh`` does this for the test chips.
This works whichever database trim kept, because ``WORK/delta`` and
``WORK/plan.trimmed`` always rebuild it.

The problem, the plan and the measurements are at version 2 of their formats
(``sinope-problem 2``, ``sinope-plan 2`` and ``sinope-measure 2``), while
the stage tables and change lists stay at version 1. The planner and the
Tcl steps refuse a file of any other version with an error that names the
file. Run extract again on a work folder from an older sinope. A plan of
version 1 is refused as well, so plan the trunk again before a netlist drop
on such a folder.

What to look at
---------------

The report lists, for every mode and corner, each partition clock port's
predicted and measured arrival, the partition's insertion delay and the
instance latency with its distance from the target. A ``skew`` line compares
each clock's skew, and the skew across every clock (``all``), with the bar.
An ``insertion`` line gives each clock's mean, lowest and highest instance
latency. A ``ceiling`` line gives the plan's ceiling record and then the
largest measured instance latency with ``met`` or ``missed`` as measured,
against the configured ceiling or against every port's latest arrival, read
on the chip that it reports.

The report forms its levels exactly as the judge's structure and level
length spread bars count them, so you reach the judge's verdict on those
bars from the report alone. A node of a clock's tree is shared when it is
the clock's root pin, drives two or more branches (pseudo-sinks and taps
included), or has a shared node below it. The branches from a shared node
form the shared levels, numbered by the depth of their loads below the root
pin, 1 for the root pin's own loads, as the judge numbers them. Each cell of
a root stage is therefore a level of its own with one branch, and the
deepest shared level holds the branches that end at the first cells of the
final stages. Every branch below the last shared level belongs to a final
stage and is not held to the spread bar. The report runs the planner's
``levels`` command for these records, so the planner must be built.

.. list-table:: Level records of the report
   :header-rows: 1
   :widths: 20 80

   * - Record
     - Fields
   * - ``level``
     - clock, index, cells of the level's loads (``port`` for a partition
       clock port), branch count, shortest and longest routed length and
       spread in percent, for each shared level
   * - ``structure``
     - clock, number of ports, number of shared nodes on each port's path
       below the root pin (``-`` when the paths differ), whether every path
       has the same number and every level above the deepest a single cell,
       ``met`` or ``missed``
   * - ``spread``
     - clock, widest spread of its shared levels and ``met`` or ``missed``
       against 5%
   * - ``final_level``
     - clock, the plan's level index and kind, cells of the loads, piece
       count, shortest and longest routed length and spread (``-`` for the
       final kind, whose wires have chosen lengths), for each level of the
       plan below the last shared level
   * - ``cut``
     - clock, the plan's level index, net, driver, load, planned and routed
       length, for a tree or repeater branch that the router cut short by
       more than 0.70 um plus 2% of its planned length
   * - ``final``
     - clock, port, routed length from the last shared level to the port
   * - ``trim``
     - database kept and the reason, then for the routed and the rerouted
       chip the skew figure, the widest shared level spread and the
       violations (``-`` for a chip that was not timed)

A spread is held to 5% as computed and printed to hundredths only for you to
read, so a level of 26.000 and 27.301 um reads 5.00 and is ``missed``. A
``final_level`` over 5% is not a fault. Where the last shared level drives
repeaters, their pieces belong to the final stages. On arrangement two a
repeater level of the final stages read 15.78%, which two ``cut`` records
of its pieces explain. A ``root_chain`` line gives the
number of cells in each clock's root stage, and an ``unbalanced`` line each
path left unbalanced. The ``trim`` record appears once trim has run and
repeats its choice. When trim kept the routed chip after a failed reroute,
the ``skew`` and ``trim`` records still show any bar that it misses. The
report ends with a count that puts what the verdict needs first:

.. code-block:: text

   # 52 branches measured, 0 of 8 shared levels over 5% spread, 0 of 2 structures missed,
   #   0 mode and corner skews over the bar, 0 paths left unbalanced,
   #   1 final-stage levels over 5% and 2 cut detours, not held to the bar

To see the shared levels of the routed chip before trim, run the planner's
``levels`` command on trim's first measurements:

.. code-block:: sh

   build/planner/sinope-plan levels --problem WORK/problem --plan WORK/plan \
       --measure WORK/measure --out levels.txt

Trim runs the planner's ``choose`` command itself, and you need not call it.

When a step fails, each ``sinope error:`` line names one fault. The full log
of every process is in ``WORK/logs``.

The test chips
--------------

``make release-arrangement1`` runs arrangement one from an empty build
folder: it hardens both partitions from RTL, places the start, builds the
baseline twice and the trunk side by side, judges the baseline, the trunk
before trim and the trunk, runs signoff's placement, routing and equivalence
checks and draws the placement. ``build/release/chip_top/times.txt`` gives
the commit, each stage's time and the judged figures, and ``trunk.png`` the
picture. It takes about three hours on 15 cores.

The test chips' flows keep everything under ``build/``, which may be a
symbolic link to a folder elsewhere. Every step runs through
``scripts/stage``: it runs again when the content of its inputs or its
command changes, core counts included, so keep ``NUM_CORES`` (8 by default)
the same from one make call to the next, or the placed start and everything
after it are built again. An interrupted step loses its stamp and runs again.

To run the reduced chip step by step, in this order:

.. code-block:: sh

   make planner
   make -j2 partitions-small     # fft_small and fec_small, 7 threads each
   make top-small                # the placed start
   make trunk-small              # the tool, routed, trimmed and extracted
   make baseline-small           # the stock clock tree on the same start
   make judge-trunk-small        # judges the baseline and the trunk, compares them
   make judge-routed-small       # judges the routed trunk before trim

``make partitions-small`` ends with a static IR drop check of each
partition, which fails the make when a drop is over the partition's share.
A top's check runs apart from its build, so that a top over its share still
goes to the judge: ``make ir-trunk-small`` and ``make ir-baseline-small`` on
the reduced chip, and ``ir-trunk``, ``ir-baseline`` and ``ir-drop`` with the
``-grid`` and ``-mixed`` suffixes on the full-size ones, which the release
targets run. Each final folder also has a target of its own
(``ir-baseline-run1``, ``ir-baseline-grid-run2``, ``ir-drop-trunk`` and so
on), so ``make -k`` checks every folder when one misses its share. A partition's figures are in ``build/part/<design>/ir.txt``,
and a top's in ``ir.txt`` beside its final folder,
``build/trunk/DESIGN/ir.txt`` or ``build/baseline/DESIGN/RUN/ir.txt``. The
top's check is ``flow/top/ir.sh DESIGN FINAL OUT SHARE [PARTITIONS]``, and
the limits are derived in the specification.

``make trunk-small`` builds the trunk on ``TRUNK_CORES_chip_small`` threads
(6), and the judge runs ``JUDGE_JOBS`` timing processes at a time (4) from
the environment. To judge a final folder without a baseline, call
``judge/judge.sh DESIGN FINAL OUT`` with ``JUDGE_PART_ROOT`` at the folder that
holds the partitions' exports. The tool's report of a test chip is
``build/trunk/DESIGN/final/report.txt``. Its ``level`` lines number the
shared levels from 1 as the judge does, while its ``final_level`` and
``cut`` records give the plan's level index, which numbers the root stage 0.

Arrangement two (``chip_grid``) runs in the same order under its own
targets: ``make top-grid``, ``make baseline-grid`` and ``make
baseline2-grid``, ``make judge-baseline-grid``, ``make trunk-grid``, then
``make judge-routed-grid``, ``make judge-trunk-grid`` and ``make
signoff-trunk-grid``. To build both baselines side by side on fewer cores
than the start, keep make from placing the start again with
``make -o top-grid baseline-grid NUM_CORES=4``.

``make trunk-small`` and ``make trunk`` run the trunk flow alone on chip_small and
chip_top. Each takes the placed start of the top flow, builds the trunk
through the ORFS global route stage and guide, then runs the stock detailed
route, fill and final stages, extracts the routed chip into
``build/trunk/DESIGN/routed`` for a judge before trim, trims and extracts
again. The judge reads
``build/trunk/DESIGN/final/top.odb``, ``top.v`` and ``top.spef``, and
``runtime.txt`` beside them gives the trunk build's and trim's run times.
To draw the placement with the routed trunk, list it with
``flow/trunk/picture.tcl`` (``IN``, ``PLAN``, ``PREFIX`` and ``OUT`` in the
environment) and draw the list with ``flow/trunk/picture.py OUT PNG``.

The toy chip
------------

For quick work, ``tests/cases/toy/make_toy.tcl`` writes a four-partition toy
chip with both modes, a divider and mirrored instances in a few seconds:

.. code-block:: sh

   TOY_ARGS="build/tcl-dev/toy" openroad -exit -no_splash tests/cases/toy/make_toy.tcl
   bin/sinope extract -config build/tcl-dev/toy/toy.config.tcl

Its options, listed at the top of the script, leave out a partition's arcs,
add a top register or a clock gate, or shift a partition's latency.
