Testing
=======

The tests check sinope against its specification at four levels: the
planner's functions alone, the planner on synthetic trunk problems far larger
than the test chip, the Tcl layer on a toy chip, and the whole flow on the
reduced test chip, judged by the same scripts as the full arrangements.
Expected values come from the specification and are worked out by hand. A
test that disagrees with the code follows the specification and fails.

Every test prints its progress and one ``PASS`` or ``FAIL`` line per check.
A check that cannot run (a missing tool, file or report, a crash or a
time-out) prints ``FAIL`` with its reason, and is never skipped.

Running the tests
-----------------

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Runs
     - Time
   * - ``make test``
     - unit, synthetic and Tcl tests
     - about 4 minutes on 3 cores
   * - ``make ci``
     - everything below, including the reduced chip and the planted faults
     - see below
   * - ``make test-unit``, ``test-synthetic``, ``test-tcl``, ``test-reduced``
     - one group
     - minutes, or the reduced chip's time

Each target closes with ``N passed, N failed`` counted over every check of
every test, and exits non-zero when any failed. ``tests/run_tests.sh`` runs
the tests in groups side by side, the tests of one group in order, and
prints each test's ``PASS`` and ``FAIL`` lines in one piece when it ends. A
group can wait for a test of another group to end (an entry
``wait=NAME``), or for a point that the test marks in its run
(``wait=NAME.POINT``, which also ends when the test ends without the mark).

``make ci`` runs eight groups side by side. The reduced chip marks its
placed start, its baseline and its trunk, and four groups wait for the part
that they read.

.. list-table:: Groups of ``make ci``
   :header-rows: 1

   * - Group
     - Waits for
     - Tests
   * - chip
     -
     - the reduced chip
   * - judge
     - ``reduced.baseline``, then ``reduced.trunk``
     - the judge's negative tests, then the divided clock
   * - shift
     - ``reduced.trunk``
     - the shifted partition, then the renamed drop
   * - flow
     - ``reduced.start``
     - the constraints, the planted faults in the constraints
   * - ir
     - ``reduced.baseline``, then ``reduced.trunk``
     - the static IR drop checks
   * - fast
     -
     - unit, synthetic and Tcl tests
   * - code
     -
     - the RTL smoke tests (``fec_part`` too), the link test, the chain test
   * - faults
     -
     - the planted faults in the code, at a lower priority (``nice``)

Logs go to
``build/tests/logs/``, and each test keeps its own files under
``build/tests/``. A test that prints no ``PASS`` or ``FAIL`` line, such as
an RTL smoke test, counts once by its exit status.

The unit tests build the planner into ``build/planner`` with CMake, so you
need no separate ``make planner`` first. The Tcl and reduced-chip tests need
``openroad`` and ``sta`` on your path and ORFS in ``$FLOW_HOME``.

Planner unit tests
------------------

``tests/unit/`` holds a small assertion harness of its own and one file per
area. CTest runs each area as one test (``ctest --test-dir build/planner``),
and ``build/planner/tests/unit/sinope_unit PREFIX`` runs the cases whose name
starts with ``PREFIX``.

.. list-table:: Unit test areas
   :header-rows: 1

   * - Area
     - Cases
   * - ``levels``
     - 50 sinks at fan-out 5 give three levels 5, 5, 2 with no pseudo-sink,
       the example in the tree architecture planning section of the
       obstacle-aware symmetrical clock tree synthesis paper. 4 at fan-out 4
       give one level. A prime count above the fan-out needs pseudo-sinks
       (7 at 4 gives 2 by 4).
       Fewer levels win over fewer pseudo-sinks (8 at 3 gives 3 by 3, not
       2 by 2 by 2). Fan-out 1 and 0 sinks are refused.
   * - ``clusters``
     - Exhaustive optima solved by hand, with and without a trap for
       nearest-neighbour grouping, at twelve nodes, and with a distance
       that is not the plane's. Above twelve nodes the greedy path returns a
       valid partition of the planned sizes and keeps well separated groups.
   * - ``orientation``
     - ``orient_point`` and ``orient_side`` for N, S, E, W, FN, FS, FE and
       FW on a 4 by 2 master with an off-centre pin and an edge pin. The
       expected points agree with OpenDB placing a rectangular macro.
   * - ``channel``
     - Partitions and macros remove gcells, halos and placement blockages do
       not. Ports on all four sides of a partition are reached through their
       access gcells inside a halo, also when a halo covers a whole channel.
       A* lengths equal hand-counted detours around the partition, and a
       boxed-in port is unreachable.
   * - ``lengthen``
     - Two branches of one net along one channel (loads at 60 and 100 um,
       level length 100 um): the short branch reaches 100 um and no new gcell
       touches the long branch. Exact targets, detours only after the split,
       legs one gcell apart, and empty results for odd growth, shortening or
       no room.
   * - ``cone``
     - Paths at (420, 232) and (440, 232) ps give the least target
       (465, 254.5), raised at FF. Every path reaches the target inside the
       cone, and a 0.5 ps search finds no smaller sum. Also paths crossed
       between the corners, differences inside the cone, a single path and a
       cone narrowed to one ratio.
   * - ``formats``
     - Change lists round-trip and keep their lines. Each malformed line
       (unknown keyword, missing field, extra field, bad number) throws
       ``InputError`` naming the file and line, in change lists, problems and
       stage tables. ``StageTable::lookup`` interpolates trilinear data
       exactly and refuses every point outside the table. ``sink_skew``
       records round-trip and stand in for the arcs' span, and a duplicate,
       one without a ``sink_arc``, a negative value or a wrong field count is
       refused. A ``cell`` record takes 6 or 10 fields and refuses a pin
       outside the cell.
   * - ``plan``
     - Whole plans of small problems built in code: a tree node whose pin
       rounds into a blocked gcell leaves both ports listed as a blocked
       channel, ``final_out_of_range``
       follows each corner's bar, from the arcs and from ``sink_skew``,
       branches run pin to pin with pins turned by the row's orientation,
       two leaves short of the minimum level length are sited at exactly
       that length, and a third port nearer the node than its level has its
       leaf moved out to the level's length, exactly that much past its port,
       with every level-1 branch a shortest path.
   * - ``refit``
     - Refits of a small plan to measurements built from its predictions:
       a trunk within the bar is kept unless a refit gains 10% of it, a
       trunk outside the bar is refitted for any gain over 0.5 ps, a level
       whose routed spread passes 4% is guided again also when the trunk is
       kept, a branch 3% long in a level within 4% is left, and root links
       and final-stage wires are never guided again.
   * - ``runs``
     - A* with a run map: a route along an east-west run, or one on the next
       row, moves two rows off when that pays, north-south runs act alike, a
       crossing keeps its shortest length, no map or an empty one changes
       nothing, and a map of the wrong size is refused. On a two-clock plan
       one root route keeps clear of the other.
   * - ``root``
     - A root route that only the half slew limit makes too long gets a
       repeater, and every built piece ends within half the limit. A plan
       can take a detour off the coarse list, built as fitted. A root in a
       dead-end channel has its detour capped and fitted again, with no
       detour dropped to zero.
   * - ``clearance``
     - One node drives four branches along a horizontal channel of 23, 15
       and 4 gcells. In the widest, every first repeater keeps 4 gcells
       from the other first pieces of its net, one of them by a move, and
       the moved piece is a shortest path with the level's lengths exact.
       In the narrowest, every first repeater that lacks the clearance is
       warned about, no way round exists, and the plan stays legal and
       matched. A first repeater left near another branch in a net where
       none was moved must have had no clear way within 6 steps of its cut,
       and every piece stays within its cell's reach.

Synthetic problems
------------------

``tests/synthetic/run.sh`` makes problems with ``sinope-plan synth`` (6 to
100 instances, irregular grids, blockages, mirrored copies, two clocks, one
with a top register), checks that the same options give the same files and
that a top register becomes a tap, plans each one, and runs the structure
checker ``tests/synthetic/check_plan.py``. The problems are planned side by
side, ``NUM_CORES`` at a time (``SYNTHETIC_JOBS`` sets another count). The checker has readers of its
own, written from the specification's formats. One more problem has a port
boxed in by routing blockages (``tests/synthetic/box_port.py``), which the
plan must list with the reason ``blocked_channel``, and another has three
ports of one clock 30 ps slower at SS only (``tests/synthetic/slow_arcs.py``),
a difference outside the cone that the final stages absorb only in part.
Two problems (``i6_s2`` and ``i10_s2``) have an odd number of ports on each
clock, and their plans must hold pseudo-sinks for the checker to check. The
planner of ``e6b8ebc``, before the pseudo-sink and repeater cut rules, fails
the ``pseudo_sinks``, ``first_repeaters`` and ``repeater_pins`` checks on
``i6_s2``, the ``pseudo_sinks`` check on ``i10_s2`` and the ``repeater_pins``
check on ``i6_s1``.

.. list-table:: Plan checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``structure``
     - Every path of a clock from the root to the last shared level has the
       same levels and the same cell at each, every node of a tree or
       repeater level has its level's cell, the final stage has at most three
       cells and its first cell is the same for every port, and every node of
       a shared level drives the same number of branches.
   * - ``level_spread``
     - Planned branch lengths of each tree and repeater level agree within
       5%.
   * - ``level_exact``
     - They agree to one site width when the stage tables give pin centres,
       and otherwise to the common step of the row height, the site width and
       the gcell pitch read from the problem (1 nm when the pitch is a whole
       number of rows and sites), as the specification's length matching
       section allows.
   * - ``free_gcells``
     - No segment enters a partition, macro or routing blockage outline, and
       every gcell centre on a segment is a free gcell. Horizontal and
       vertical segments each use one layer.
   * - ``route_lengths``
     - Each branch's shortest path along its net's segments, pin to pin,
       equals its planned length to 0.01 um.
   * - ``separation``
     - Two gcells of one net's route that touch (corners included) lie within
       two steps of each other along the route. This covers branches of a net
       after they separate and the legs of a detour. The gcells that hold the
       net's pins are left out.
   * - ``sinks``
     - Every sink is reached by one branch or listed unbalanced once, with a
       reason from the specification's set, and every top register is listed
       with ``top_register``.
   * - ``connections``
     - Each branch to a port is on the net that the change list leaves the
       port on, and the change list connects no port that is still on a net.
   * - ``legal_sites``
     - Every new cell is on the site grid, in a row orientation, inside the
       core, clear of partitions, macros, halos, placement blockages, fixed
       cells and the other new cells, and the change list, with its moves,
       swaps and removals applied, leaves exactly the plan's nodes where the
       plan puts them.
   * - ``predictions``
     - There is a target per mode and corner. Each balanced port's predicted
       latency is its arrival plus the midrange of its arcs, lies within half
       the skew bar of the target, and its slew is within the slew limit. The
       skew bar is the widest spread of any partition's own arcs at that
       corner.
   * - ``pseudo_sinks``
     - A pseudo-sink (a load that drives nothing) has its way from the
       driver of its level, through the level's repeaters, share no gcell
       with the way to any sibling past the driver's own gcell. Two gcells
       of the two ways that touch lie within two steps of each other through
       the driver.
   * - ``first_repeaters``
     - The input pin gcell of every first repeater of a level lies at least
       4 gcells (Chebyshev distance) from every gcell of the first piece of
       every other branch of its net. With the planner's log, a first
       repeater that the planner warned about is excused, unless its driver
       also drives a pseudo-sink.
   * - ``repeater_pins``
     - For every repeater, the gcell of its centre and the gcells beside it
       in x, where a wider cell's pin can lie, touch no gcell of the pieces
       ahead of it and behind it more than two steps from them along the
       branch. A pin gcell beside the cut therefore touches no other leg two
       or more steps from the cut.
   * - ``own_legs``
     - The wire of every branch that is the one branch of its net, traced
       along its segments from its driver pin to its load pin with any loop
       cut out, has no two gcells side by side that lie two or more steps
       apart along it. This is guide's rule, which leaves final-stage wires
       to trim, so they are not checked.

Arrangement two's problem as the tool extracted it after the partitions
were hardened again, with its stage tables (``tests/cases/arrangement2``,
written by ``sinope extract`` and ``sinope characterize``), is planned as well
and given the ``own_legs`` and ``separation`` checks alone. Its plan from
the planner before R68 fails ``own_legs``.

The checker is itself tested on ``tests/cases/plan_small/``. A hand-written
plan of four partitions around a cross-shaped channel passes every check,
and so does a copy of it in which one final cell is left as a pseudo-sink,
and a second plan with a level of two first repeaters on an open core
(``repeaters.plan``). Their corrupted copies each break one rule. The file
``cases`` there lists, for each plan, the checks that must fail, the counts
that a check must report, so that no check passes with nothing to check, and
the planner log that the checker reads for warnings. Every check that is not
listed must pass.

``tests/synthetic/choose.py`` runs ``sinope-plan choose`` on hand-made
measurements of the same hand-written plan and checks the database it keeps,
the reason and the figures. Its cases follow the order of the choice (bars,
then skew, then level, then violations), and five more cover figures with
nothing to measure. A plan that leaves every port unbalanced gives ``- - -``
for the skew, its mode and corner, and a plan without shared levels gives
``- - -`` for the level. One balanced port, or balanced ports of equal
latency, give a skew of ``0.00`` with a mode and corner, and a level of
zero spread keeps its clock and index.

Tcl layer on the toy chip
-------------------------

``tests/tcl/run.sh`` builds toy chips with ``tests/cases/toy/make_toy.tcl``
(four partitions, one mirrored about each axis, a clock mux, a divider and
its dont-touch buffer) and runs ``bin/sinope`` on them.

.. list-table:: Tcl tests
   :header-rows: 1

   * - Test
     - Checks
   * - ``extract_sinks``
     - Each sink's pin position, side and orientation for N, FN and FS
       instances, worked out by hand from the generator's outlines, and the
       clocks, arcs, divider tap, dont-touch nets and partition outlines.
   * - ``extract_no_arcs``, ``extract_clock_gate``
     - A partition pin without clock-tree path arcs, or a clock gate on a
       root net, stops extract with status 1 and a ``sinope error:`` line,
       and nothing is written.
   * - ``extract_top_register``, ``toy_top_register_listed``
     - A top register becomes a ``top_register`` tap, and the plan lists it.
   * - ``replay_applies``
     - A good list places a ``FIXED`` buffer on its net.
   * - ``replay_part_way``, ``replay_part_way_rule``
     - A list whose sixth line fails after three good records prints that
       line with its reason, and the DEF written after the replay equals the
       DEF written before.
   * - ``replay_apply_fails_2``, ``replay_apply_fails_end``
     - A failure injected while the records are applied, after two records
       or after legalization (the replay's ``SINOPE_TEST_FAIL_AFTER`` hook),
       is undone: the DEF is unchanged.
   * - ``replay_*`` rejections
     - A dont-touch net (connect or disconnect), an off-site or off-row
       position, an overlap with a partition, its halo or an earlier new
       cell, an unknown or unlisted master, and a name without the prefix:
       each gives status 1, the failing line with its reason, no output
       database and an untouched input.
   * - ``toy_*``
     - Extract, characterize, plan, the plan checker, replay of the planner's
       own change list, the stock global route, and guide. Every planned
       ``add_guide`` box must be in the database, and any other guide box of
       a trunk net must overlap one of its planned boxes (pin access), never
       lie apart as a route of its own.

The mixed toy (``make_toy.tcl`` with ``-mixed 1``) is a reduced copy of
arrangement three. Its four partitions are placed off any grid in ``R0``,
``R180``, ``MX`` and ``MY``. The narrow channel is 4.872 um wide, with three
rows between the halos, and the others range from 7 um beside the footprint
to 36 um between ``u_a1`` and ``u_a0``. The clock
cells sit in the lower left corner. A routing blockage on M6 and M7 closes
the west end of the narrow channel, into which ``u_b0``'s clock port opens,
and a block footprint with its halo, blocked for placement and for routing on
M1 to M7, stands on the bottom edge in front of ``u_a0``'s port. Rows are
kept under the footprint, so only its blockage keeps trunk cells off them.
The whole tool runs on it as on the first toy, and
``tests/tcl/check_mixed.py`` checks the problem and the plan against a dump
of the database (``tests/tcl/dump_layout.tcl``) rather than against the
problem, so that an obstacle that extract leaves out is still found.

.. list-table:: Mixed toy tests
   :header-rows: 1

   * - Test
     - Checks
   * - ``mixed_extract`` to ``mixed_guide``, ``mixed_check.*``
     - Extract, characterize, plan, the plan checker, replay, the stock
       global route and guide, as ``toy_*``.
   * - ``mixed.ports``
     - Partitions stand in all four orientations. Each database pin box
       equals the LEF pin turned by its instance's orientation, and each
       sink has the side, the orientation and the midpoint of the outer edge
       of that box.
   * - ``mixed.balanced``
     - No path is listed unbalanced, every port is the load of one branch,
       and every predicted latency lies within the planner's own limit of
       the target: a quarter of the corner's skew bar, at least 1 ps (5 ps
       at SS and 3 ps at FF on the toy).
   * - ``mixed.route_blockages``
     - No planned segment runs through the inside of a partition outline, or
       of a routing blockage on its own layer.
   * - ``mixed.cell_sites``, ``mixed.replayed_cells``
     - No planned cell overlaps a placement blockage, an M1 routing blockage
       or a partition's halo, every cell lies on a row that allows its
       orientation, and the replayed database holds exactly the planned
       cells, fixed, where the plan puts them.
   * - ``mixed.narrow_channel``
     - A channel between two partitions is narrow when it is less than 6 um
       wide. The planned way from the root to at least one port runs along
       a narrow channel, from one of its ends to a port that opens into it,
       or over its whole length.
   * - ``mixed_paths``, ``mixed_paths_plain``
     - ``flow/top/channel_paths.sh`` with ``PATHS_ROOTS`` set to the toy's
       roots finds that the obstacles lengthen the shortest channel path
       from each root to at least two ports (``u_a0`` by 15.5 um and
       ``u_b0`` by 23 um), and fails on the same toy built with
       ``-obstacles 0``.
   * - ``mixed_bad_*``
     - Each check above fails on a spoiled copy (``tests/tcl/bad_copy.py``):
       the ``R180`` port written where an ``R0`` instance has its pin, a port
       predicted 6 ps late at FF, a port listed unbalanced, an M6 piece
       across the trunk-layer blockage, a cell moved into the footprint, and
       the port of the narrow channel left on its root net.

Reduced chip
------------

``tests/reduced/run.sh`` takes the reduced chip from RTL through
``make partitions-small`` (both partitions side by side), ``top-small``,
then ``baseline-small`` with ``judge-baseline-small`` beside
``trunk-small`` (build, guide, route, extraction and trim), and
``judge-trunk-small`` beside ``judge-routed-small`` and signoff's routing
check. The small partitions read the LVT libraries alone, take seven
cores each and are hardened at 40% utilization and a 2000 ps clock, which
the full partitions are not, to keep CI short. For the same
reason the reduced top reads no SLVT library and its trunk build takes six
cores (``TRUNK_CORES_chip_small``) beside the baseline's eight. It then checks the trunk build's run
time against twenty minutes, runs the plan checker on the chip's own plan,
compares the routed trunk's capacitance per um before trim with the stage
table's (``wire_rc``, median over the trunk nets of one load and at least
20 um, 0.9 to 1.35 times the table), turns every ``bar`` line of the judge and of the comparison with the baseline
into a check, looks for the top register in the report, and runs signoff's
routing check on the trunk's final views (``signoff run
signoff/chip_small.toml --only routing -D run=trunk``). Every step reruns
only when its inputs change, through ``scripts/stage``.

``tests/reduced/constraints.sh`` times the placed start in sta with each
mode's SDC: ``check_setup`` finds nothing, each mode has one port clock and
one generated clock of twice its period on a buffer output, every FFT clock
port sees exactly the port clock and every FEC port the divided clock, the
mode select is 0 in func and 1 in test, every data input and output is timed
both ways, and the links between partitions are timed. The port clock's
period must be ``max(P_fft, P_fec / 2)`` of the small partitions' SDCs and
their ``chip_period``, and each partition view must have been hardened at
the period and utilization that the flow gives now (``make
partition-setting-<design> SETTING=<name>`` prints one), so a change to the
small partitions' settings in a planted-fault copy is caught against the
views of the main build.

``tests/reduced/divided_clock.sh`` reads the FEC clock ports' arrival at FF
in a session with FF alone and in one with both corners, and compares the
first with the tool's measured arrival in its report (within 1 ps). The
second must show the error that one corner per process avoids.

``tests/reduced/shifted_partition.sh`` copies the FEC abstracts with their
clock-tree path arcs 25 ps slower at SS and 12 ps at FF, extracts from the
placed start with them, and trims the routed chip. The arcs must move by
exactly the shift, trim must write a delta with ``remove_inst``,
``swap_master`` or ``remove_guides`` records that touch only the tool's own
objects and apply it, and the refitted plan must pass the plan checker.

``tests/reduced/renamed_drop.sh`` replays the trunk's change list on copies
of the placed start in which a netlist drop has renamed or removed what a
record needs. It takes the names from the change list's ``connect`` records,
renames the first partition instance and root net that they name, and
removes the last ones (``tests/reduced/drop_copy.tcl``). Each replay must
stop with status 1 and print a ``sinope error:`` line that gives the line of
every record needing the object and names the object. The database file must
keep its checksum, no file may appear beside it, and the DEF written from it
after the replay must equal the one written before. The same list must
replay on an undropped copy and place every new cell ``FIXED``, and so must
the list followed by trim's delta, joined as ``flow/trunk/drop.sh`` joins
them. The test takes about ten seconds.

IR drop checks
--------------

``tests/ir/run.sh`` reads the ``ir.txt`` of both small partitions, of the
reduced chip's trunk and of its baseline, and each must give a drop on VDD
and on VSS and ``verdict met``. It then runs the partition check on
``fft_small`` and the top check on the trunk's final folder with damaged
inputs, and the partition check once more on good ones, which must pass.
Every damaged run must stop with a non-zero status and its own message:

.. list-table:: Damaged inputs of the IR drop checks
   :header-rows: 1

   * - Check
     - Damage
     - Expected message
   * - partition, top
     - share of 0.01% of the supply
     - ``static drop over the 0.01 % share``, and ``verdict missed`` in the
       partition's figures
   * - partition, top
     - no SPEF
     - ``cannot read`` the SPEF
   * - partition, top
     - database with the VDD pins removed
     - ``net VDD has no pins on M7`` (M8 at the top)
   * - top
     - partition folder without ``fec_small``'s ``ir.txt``
     - ``missing`` that file
   * - top
     - that ``ir.txt`` without its power line
     - ``no power in mW``
   * - top
     - that ``ir.txt`` with ``verdict missed``
     - ``has no 'verdict met' line``

The test takes about two minutes.

RTL smoke tests
---------------

``tests/run_fft_smoke.sh`` and ``tests/run_fec_smoke.sh`` simulate one
partition each, ``fft_small`` or ``fft_part`` and ``fec_small`` or
``fec_part``, against its reference model in ``tests/models``. The CI runs
the small wrappers, and ``fec_part`` as well for its one-edge reset with both
banks full. Set ``FFT_RTL`` or ``FEC_RTL`` to a folder of RTL to
simulate another copy of the partition, for example an older one, with the
same testbench.

Both testbenches follow the codeblock rule of the link. A codeblock is one
FEC frame of ``FRAME_WORDS`` link words, carried by four FFT frames, and
only its first word has ``lnk_sof``. The FFT testbench expects ``lnk_sof``
on the first word of the first frame after every FFT reset and of every
fourth frame after it, and 0 on every other word. It fails unless it has
seen frames with and without the mark, an FFT reset that came inside a
codeblock, and a frame checked after a frame of zeros, which must not count.

The FEC testbench sends ``lnk_sof`` only at codeblock starts and frames the
words as the FEC must: every ``lnk_sof`` opens a frame and drops a frame
still open, and after an FEC reset the words before the next ``lnk_sof`` are
skipped. Short frames, and the frames cut by its two FFT resets, are
followed by the next codeblock's ``lnk_sof``, so the FEC must send nothing
for them and decode the next codeblock from that word. The model decodes
every frame that the stream completes and none that it drops, and every
output word is checked against it in order. The run fails unless it has
dropped a frame, dropped the frame cut by each FFT reset, checked a frame
that opened inside a dropped one, and skipped words after an FEC reset.

FFT to FEC chain
----------------

``tests/run_chain_test.sh`` sends whole frames through both lanes of
``chip_small`` and checks what the FECs decode. It compiles the chip with the
RTL of ``fft_small`` and ``fec_small``, the SRAM models and the kit's cell
models for the clock mux and the divider, as the link test does.
``tests/models/chain_model.py`` writes the input and the expected output into
``build/sim/chain``. Three of every four FEC frames are coded data, carried by
FFT input frames whose transform is that data, and the fourth comes from
random full-scale input. The model runs the input through the FFT model,
frames the link words by the FEC's rule and decodes them with the FEC model.
It fails unless the coded frames decode to their own data.

The testbench ``tb/chip_chain_tb.v`` offers the samples with random gaps,
first with ``clk_func`` and then, after a reset of both partitions, with
``clk_test`` (10 ns and 13 ns). In each mode it checks that ``clk`` has the
selected clock's period and ``clk_div2`` twice that, and it requires all 32
FEC frames on each lane, every output word equal to the model's, with no
gap inside a frame and no extra frame.

Each mode then has three runs in which one side is reset alone. A run
starts with both sides in reset, releases the FEC and then the FFT, and
sends nine clean codeblocks at full rate (``in_valid`` high, ``in_sof`` on
the first sample of every FFT frame). A codeblock is one FEC frame, which
``fft_small`` sends as four FFT frames. The model writes a set of codeblocks
for each run into ``lane<i>_reset_input.hex`` and
``lane<i>_reset_expected.hex``, and it fails unless each codeblock decodes to
its own data and no frame taken one to three FFT frames out of step decodes
to any codeblock of the set. Both lanes are checked, and the reset lands in
codeblock 2.

.. list-table:: Runs with one side reset
   :header-rows: 1

   * - Run
     - Reset
     - Codeblocks that may be missing
   * - FFT reset in the last FFT frame
     - ``fft_rst_n`` low for 2 ``clk`` cycles (5 with ``clk_test``) as the
       FFT takes the second sample of the fourth FFT frame. The FEC then
       holds 4 words of the codeblock.
     - 2, which must give no output
   * - FFT reset, two FFT frames in the FEC
     - The same, once lane 0's FEC has captured 9 words of the codeblock. The
       FFT has then taken the first samples of codeblock 3, which is sent
       again from its start.
     - 2, which must give no output
   * - FEC reset
     - ``fec_rst_n`` low for 2 ``clk`` cycles (6 with ``clk_test``), one or
       three ``clk_div2`` edges, once lane 0's FEC has captured 6 words of
       the codeblock
     - 2, which must give no output, and 1, which was still in the FEC

After an FFT reset the source drops the rest of the cut codeblock and offers
codeblock 3 while the FFT is in reset, and the FFT must take its first
sample in the first cycle after ``rst`` falls. The two FFT runs exist because
at full rate the FFT's output buffer stays full after the stall at each
codeblock boundary, so the FEC holds a little over two FFT frames of a
codeblock only when the FFT has finished taking it.

The checker matches every output frame to a codeblock by its decoded words.
A frame must equal the data of the next codeblock due, or of a later one if
every codeblock skipped may be missing. A frame that equals the data of a
codeblock that never reached the FEC whole fails too, because a frame with
ten or more of its words and the head of the next codeblock often decodes to
its data. After the last codeblock the run waits 400 ``clk`` cycles for any
extra frame. Every codeblock whose first sample enters the FFT after the
reset must decode. The test prints a ``PASS`` or ``FAIL`` line for the clocks
and for each run, and takes about 5 s.

Resets at one clock edge
------------------------

A reset pin low at exactly one rising edge E of the partition's clock makes
``rst`` 1 from E+2 to E+3 only. Each of these checks requires the transfer
in the first cycle after ``rst`` is released, not merely a ready that rises
later, and first checks that ``rst_early`` and ``rst`` follow that pattern.

.. list-table:: One-edge reset checks
   :header-rows: 1

   * - Check
     - Stimulus
     - Required
   * - FFT, in ``tb/chip_link_tb.v``
     - A lone frame on both lanes from the FFT's release, then ``fft_rst_n``
       low at one ``clk`` edge two cycles into the frame of zeros that
       follows, while ``in_ready`` is 0. A frame with ``in_sof`` is offered
       from the cycle after E+3.
     - ``in_ready`` is 1 in the cycle after E+3, and lane 0 queues the
       frame's 4 words with ``lnk_sof`` on the first
   * - FEC, in ``tb/chip_link_tb.v``
     - Both lanes at full rate until lane 0's deinterleaver is full,
       ``lnk_ready`` is 0 and the FFT holds a word, with the bank being read
       at least 8 words from its end. ``fec_rst_n`` is low at one
       ``clk_div2`` edge.
     - ``lnk_ready`` is 1 after E+3, and the FEC captures the word at E+4
   * - FEC, in ``tb/fec_reset_tb.v``
     - The same on the partition alone, with words offered at every edge,
       both banks of ``fec_part`` full (the one bank of ``fec_small``)
     - The same, and the captured word is the one that waited

The link test runs the first two in each mode, and
``tests/run_fec_smoke.sh`` runs the third after the smoke bench for the same
wrapper. Each adds well under a second.

Continuous integration
----------------------

``.ci/run`` installs from Debian whatever the tests call and the machine
lacks (CMake, g++, make, Python, Tcl, Icarus Verilog, rsync, flock), fails with a
clear message when ``openroad``, ``sta``, ``yosys`` or the ORFS platform is
missing, sets an empty ``HOME``, and runs ``make ci`` under a 175-minute
limit, with each test held to two hours. Its last line is the ``N passed, N failed`` count, with a cut-short
run counted as a failure. Besides the tests above, ``make ci`` runs the RTL
smoke tests of both small partitions and of ``fec_part``, the link test, the
chain test, the judge's negative tests and the planted faults.

Planted faults
--------------

``faults/draw`` draws lines at random (seeded) from ``src/*.cpp``,
``tcl/*.tcl`` and ``constraints/*.sdc``, and gives each one a fault from a
fixed list of operators.

.. list-table:: Fault operators
   :header-rows: 1

   * - Operator
     - Change
   * - ``relational_flip``
     - ``<`` and ``>=``, ``>`` and ``<=``, ``==`` and ``!=`` swapped (``eq``
       and ``ne`` in Tcl)
   * - ``arithmetic_swap``
     - ``+`` and ``-``, ``*`` and ``/`` swapped
   * - ``constant_off_by_one``
     - an integer constant plus one
   * - ``constant_scaled``
     - a decimal constant doubled
   * - ``condition_negated``
     - the condition of an ``if`` negated
   * - ``statement_deleted``
     - an assignment, call or Tcl command removed
   * - ``command_deleted``
     - an SDC command that the constraints check reads removed
   * - ``number_scaled``
     - an SDC divide ratio doubled or a case-analysis value inverted

A drawn line must be unique in its file, because its text is its address.
Constraint lines are drawn only from the commands that the constraints check
reads (clocks, generated clocks, case analysis, input and output delays).
Flow settings (``flow/*/*.mk``) are read only by a rerun of the hardening and
top flows, which no check repeats per fault, so ``faults/draw --only`` adds
them once such a check exists.

``faults/table.tsv`` lists each fault: id, file, the line's exact text,
operator, faulty text, the test group expected to catch it, and a note. The
table is committed before any run. Later draws only add rows. A row leaves
the table only if its fault does not build or its logic is deleted. A fault
shown to be equivalent stays, with ``equivalent:`` and the reason in its
note, and another is drawn with ``faults/draw --only FILE``.

``faults/run`` copies the tree, without ``build/`` and ``.git``, to
``build/faults/clean/`` and to ``build/faults/ID/`` for each fault, applies
the fault to its copy, and runs the fault's test groups there. It finds the
line by its text, or by the nearest match (at least 75% alike) when the line
was rewritten, and applies the same edit there. A fault is caught when a
check that passes on the clean copy fails or is missing on the faulty copy.
To save time, every copy runs two of the synthetic problems (``i16_s2`` and
``i64_s17``), and builds the planner with two compile jobs. The clean copy
runs beside the faults. A fault in C++ starts at once and builds its own
planner. Any other fault starts when the clean copy has built the planner
that it runs, and the clean copy's other groups then run side by side.
``make ci`` runs the faults in two calls: ``faults/run --checks unit
synthetic tcl --jobs 6`` runs the faults that those groups catch, six at a
time, and ``faults/run --except unit synthetic tcl`` the rest, once the
reduced chip's start that the constraints check reads is placed.
A fault that does not build is reported for removal. ``make ci`` fails
unless every fault that is not equivalent is caught.

Review findings and their tests
-------------------------------

.. list-table:: Coverage of the design review
   :header-rows: 1

   * - Finding
     - Tests
   * - R1
     - ``divided_clock.sh`` on the reduced chip
   * - R2
     - ``baseline`` and ``judge_baseline`` steps of ``tests/reduced/run.sh``,
       both modes
   * - R3
     - signoff's routing check in ``tests/reduced/run.sh``
   * - R4
     - the partition abstract check of the hardening flow, and the judged
       skew bars
   * - R5
     - ``trunk_runtime`` in ``tests/reduced/run.sh``
   * - R6
     - the ``added_area`` bar of the comparison with the baseline
   * - R7
     - ``extract_top_register``, ``toy_top_register_listed``, the synthetic
       ``top_register_tap`` and ``sinks`` checks, and ``top_register_listed``
       on the reduced chip
   * - R8
     - ``shifted_partition.sh``, and the replay tests ``replay_part_way`` and
       ``replay_apply_fails_*``
   * - R9
     - ``toy_guide``, and the judged level spread on the reduced chip
   * - R10
     - ``unit.channel.ports_on_every_side`` and ``halo_covers_channel``
   * - R11
     - ``unit.cone.outside_one_side`` and ``crossed_corners``
   * - R12
     - the link test (``tests/run_link_test.sh``)
   * - R13
     - ``unit.lengthen.two_branches_one_net``, the ``separation`` check on
       synthetic problems and the reduced chip, and ``toy_guide``
   * - R14, R15
     - the judged level spread of the reduced chip, and the synthetic
       ``structure`` and ``level_exact`` checks
   * - R16
     - the judged cross-partition skew of the reduced chip
   * - R17
     - the ``predictions`` check on synthetic problems
   * - R18
     - ``extract_skew_partial`` and ``extract_skew_stale`` in the Tcl tests
   * - R19
     - ``toy_guide``
   * - R20
     - ``wire_rc`` in ``tests/reduced/run.sh``
       (``tests/reduced/wire_rc.py``)
   * - R25, R34
     - ``before_trim`` in ``tests/reduced/run.sh``, and ``unit.runs``
   * - R28, R29
     - ``unit.refit.reguides_kept_trunk``, ``reguides_shared_level`` and
       ``leaves_level_within_spread_limit``
   * - R35
     - ``unit.plan.root_route_repeaters`` and ``unit.root.route_half_slew``
   * - R36
     - ``unit.root.detour_off_list``
   * - R37
     - ``unit.root.detour_capped``

Known misses
------------

A check that fails on the present planner and is listed in the README's
known issues is named in ``known_misses`` in ``tests/synthetic/run.sh``. It
still runs on every CI run and prints a ``MISS`` line with its faults, and it
is not counted as passed or failed. A listed check that passes is counted as
failed, so that the list is kept true. The list holds the repeater pin check
on ``i100_s9``, ``i64_s17`` and ``i36_s5`` and the pseudo-sink check on
``i100_s9``.
