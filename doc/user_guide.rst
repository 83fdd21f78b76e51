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
``spef,CORNER`` for the top SPEF of each corner.

Give each partition's internal skew as its owner measures it, with
``set sinope(internal_skew,MASTER,CORNER) PS`` for every partition master at
every corner (the test chips take it from the ``internal`` column of each
partition's ``export/skew.txt``). The tool then holds the trunk to the same
bar that the flat judge uses and takes each instance's latency as the judge
does. Without these lines it falls back on the span of the abstract's arcs,
a bar about a quarter wider on the FFT at SS.

Running the steps
-----------------

Extract reads the placed database and writes ``WORK/problem``. It traces
every clock from its SDC source to the net that reaches the partition clock
ports, which becomes that clock's trunk root. Read its summary line: the
number of clocks and sinks must match your chip. A ``tap`` record marks the
divider's clock pin and every other top register on a trunk net. A top
register is left on its net and reported as unbalanced.

Characterize writes a stage table per corner, ``WORK/stages.ss`` and
``WORK/stages.ff``. Its ``wire`` records give the trunk layers' resistance
and capacitance per um (about 12 ohm on M6 and M7, 0.095 fF on M6 and
0.083 fF on M7), measured with the platform's RCX rules on a wire with no
neighbour. It takes about 20 s a corner.

Plan runs the planner on the problem and the stage tables and writes
``WORK/plan`` and ``WORK/changes``. It takes under a minute on the test
chips, most of it in fitting the root stages at several targets. Look at its
fit lines: the target latency of each mode and corner, the root stage of each
clock and its largest error, and any ``unbalanced`` line. A warning that a
port's final stage detours come within a gcell of its pins means that the
stage could only be built without the planner's margin. Guide then warns
that its guides give a shorter way, or that its legs lie side by side, and
leaves the wire to trim, which times it as routed. A warning that a root
route's detour had no room means that the detour was capped and the root
stages were fitted again. A warning that a repeater's pin lies within 4
gcells of another branch of its net means that two first repeaters of one
driver could not be held apart, and the router may join one to the other
through its pin; check that level's spread in the report after routing. A
line saying that a repeater was routed another way to keep clear of its
net's other branches is normal.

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
rewrites the guides of every net it routes.

Trim measures the routed, extracted chip, has the planner refit the root and
final stages, applies the delta and reroutes only the nets it touched. It
keeps ``WORK/measure``, ``WORK/delta`` and ``WORK/plan.trimmed``. When the
refit cannot build a new final stage for a port, it keeps the present one and
says so in a warning. A trunk that meets the skew bar as routed is kept
unless the refit predicts a spread narrower by 10% of the bar, and any other
trunk unless the refit gains 0.5 ps. The ``refit:`` line gives both spreads,
and says so when the trunk is kept; otherwise the next lines list the
branches guided again and the records applied. Only branches of tree and repeater levels that routed more
than 2% off their planned length are guided again, since a root link or a
final-stage wire is the only branch of its level and its routed length is
already in the measured arrivals.

Extract times the top's placed nets that the trunk does not build, such as
the clock mux's and a divider's, with the same wire model as the stage
table, and times each root again with a probe load so that the first trunk
cell's load counts. Keep the clock sources together at the trunk root: a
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

What to look at
---------------

The report lists, for every mode and corner, each partition clock port's
predicted and measured arrival, the partition's insertion delay and the
instance latency with its distance from the target. A ``skew`` line compares
each clock's skew, and the skew across every clock (``all``), with the bar.
An ``insertion`` line gives each clock's mean, lowest and highest instance
latency, and a ``root_chain`` line the number of cells in its root stage.
A ``level`` line gives the shortest and longest routed branch of each level
and their spread. The spread of ``tree`` and ``repeater`` levels must stay
within 5%, while ``root`` and ``final`` levels differ by design. The last
``tree`` or ``repeater`` level of a clock is the one whose branches end at the
first cells of the final stages, below the last cell that drives more than
one branch, and it is the last level held to the bar.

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

``make trunk-small`` builds the trunk on ``TRUNK_CORES_chip_small`` threads
(6), and the judge runs ``JUDGE_JOBS`` timing processes at a time (4) from
the environment. To judge a final folder without a baseline, call
``judge/judge.sh DESIGN FINAL OUT`` with ``JUDGE_PART_ROOT`` at the folder that
holds the partitions' exports. The tool's report of a test chip is
``build/trunk/DESIGN/final/report.txt``. Its ``level`` lines number the root
stage 0 and the final stage last; only the levels between them are held to
5%, while the judge numbers every level of a path from 1.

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
