sinope specification
====================

sinope builds the top-level clock trunk of an ASAP7 chip made of hardened
partitions. You run it at the top-level clock-tree step, on a placed top whose
partitions carry their own clock trees. It leaves every trunk placed, connected
and guided for the top-level router, and after routing and extraction it
measures the trunk and refits the stages that absorb each partition's own
latency.

The trunk of each clock is a symmetric tree. Every path from the clock's trunk
root to the last shared level passes the same number of levels with the same
cell at each level, and the routed branches of one level have the same length.
Only the final stage to each partition clock port differs. It is fitted so
that every partition instance sees the clock at the same time at the slow and
the fast corner, in both modes.

Flow
----

.. list-table:: Steps
   :header-rows: 1

   * - Command
     - Runs in
     - Reads
     - Writes
   * - ``sinope extract``
     - openroad
     - placed top database, Liberty per corner, SDC per mode
     - trunk problem
   * - ``sinope characterize``
     - openroad, one process a corner
     - Liberty of one corner, the trunk layers' RC
     - stage table of that corner
   * - ``sinope plan``
     - the planner (C++)
     - trunk problem, stage tables
     - plan, change list
   * - ``sinope replay``
     - openroad
     - database, change list
     - database with the trunk placed and connected
   * - ``sinope guide``
     - openroad
     - globally routed database, plan, change list
     - database with the trunk guides written and checked
   * - ``sinope trim``
     - openroad and the planner
     - routed database, SPEF, plan
     - measurements of the routed and the rerouted chip, delta change list,
       the better of the two databases, the choice between them
   * - ``sinope report``
     - openroad, one process a corner and mode, and the planner
     - routed database, SPEF, plan
     - report

A trunk build is extract, characterize, plan, replay, then the stock global
router, then guide. Its run time is measured from the placed top to the end of
the guide check and must be at most twenty minutes at full size. Detailed
routing, extraction and trim follow, and trim's run time is recorded apart,
with at most one detailed reroute of the nets it touches.

After a netlist drop, a rehardened partition keeps its outline and pins and
comes with new timing views. Extract and characterize run again with them.
The old change list, the plan's records followed by trim's delta, is replayed
on the placed top in place of a new plan, and the plan that trim left is the
plan as built. The stock router, guide, detailed routing and trim then follow
as in a build, and trim refits the root and final stages to the new views.

Every command takes ``-config FILE``, a Tcl file of ``set`` commands (see
Configuration), and prints each step as it runs. A command that meets bad or
unsupported input prints one line per fault, starting with ``sinope error:``,
writes nothing and leaves the database as it was. Its exit status is then 1.

Configuration
-------------

.. list-table:: Configuration keys (``set sinope(KEY) VALUE``)
   :header-rows: 1

   * - Key
     - Meaning
   * - ``db``
     - Placed top database (``.odb``)
   * - ``corners``
     - Corner names, slow first (``ss ff``)
   * - ``liberty,CORNER``
     - Liberty files of that corner: standard cells, macros and every
       partition abstract
   * - ``modes``
     - Mode names (``func test``)
   * - ``sdc,MODE``
     - SDC of that mode
   * - ``spef,CORNER``
     - Top SPEF of that corner (trim and report)
   * - ``partition_spef``
     - List of instance name and SPEF file pairs, read with ``read_spef -path``
       (trim and report)
   * - ``cells``
     - Candidate trunk cells, strongest last
   * - ``layers``
     - Horizontal and vertical trunk layers (``M6 M7``)
   * - ``ndr``
     - Name of the trunk's non-default rule (minimum width, double spacing)
   * - ``prefix``
     - Name prefix of every object the tool creates (``sinope_``)
   * - ``slew_limit``
     - Largest slew on a trunk net, in ps
   * - ``work``
     - Folder for intermediate files
   * - ``internal_skew,MASTER,CORNER``
     - Internal skew of a partition master at a corner, in ps, as the
       Figures define it (optional). Extract writes it as a ``sink_skew``
       record for every instance of the master. Once one is given, every
       partition master needs one at every corner, because a sink without
       one would loosen the bar, and one wider than 1.05 times its arcs'
       span plus 0.5 ps is refused as stale
   * - ``latency_ceiling,MODE,CORNER``
     - Latest instance latency, in ps, that the plan may give any partition
       instance in that mode and corner (optional). Extract writes it as a
       ``latency_ceiling`` record. When given, it replaces the ceilings that
       extract reads from the port constraints (see Insertion ceiling)

File formats
------------

Every file is text, one record per line, fields separated by blanks. A ``#``
starts a comment. The first line names the format and its version
(``sinope-problem 2``), and a reader rejects any other version. Units are
um, ps and fF, and coordinates are in um
from the die origin, with three decimals. Names are written as the database
spells them, with no blanks. A reader rejects an unknown keyword, a missing
field, an extra field or a number it cannot read, naming the file and line.

Trunk problem
~~~~~~~~~~~~~

.. list-table:: Trunk problem records
   :header-rows: 1

   * - Record
     - Fields
   * - ``design``
     - top module name
   * - ``die``
     - x0 y0 x1 y1
   * - ``core``
     - x0 y0 x1 y1
   * - ``rows``
     - row height, site width, x and y origin of the row grid
   * - ``gcell``
     - gcell size (the channel graph's pitch)
   * - ``corner``
     - name (once per corner, slow first)
   * - ``mode``
     - name (once per mode)
   * - ``obstacle``
     - kind, name, x0 y0 x1 y1. Kinds: ``partition``, ``macro``,
       ``route_blockage`` remove gcells from the channel graph.
       ``place_blockage``, ``halo`` and ``fixed_cell`` only forbid cell sites.
   * - ``strap``
     - layer, x0 y0 x1 y1 of a power or ground wire on a trunk layer
       (optional). Straps neither block gcells nor forbid sites, and trunk
       wires keep clear of them where they can
   * - ``clock``
     - clock name, root pin (driver of the root net), root net, x y of the root
       pin
   * - ``root_arrival``
     - clock, mode, corner, arrival at the root pin, slew at the root pin,
       with no trunk cell on any root net
   * - ``root_probe``
     - clock, mode, corner, probed clock, probe load, arrival and slew at
       the clock's root pin with the probe load on the probed clock's root
       net alone (see Root arrivals)
   * - ``sink``
     - clock, instance, pin, master, x y of the pin, side (``N``, ``S``,
       ``E`` or ``W``, after orientation), orientation, pin layer
   * - ``sink_arc``
     - instance, pin, corner, minimum clock tree path, maximum clock tree
       path, pin capacitance
   * - ``sink_skew``
     - instance, pin, corner, the partition's internal skew as the Figures
       define it, given by its owner (optional, at most one per sink and
       corner)
   * - ``tap``
     - clock, instance, pin, x y, capacitance, reason. A load on a root net
       that is no partition clock port: the divider's clock pin (reason
       ``divider``) or a top register (reason ``top_register``)
   * - ``dont_touch``
     - net name
   * - ``port_ceiling``
     - instance, pin, mode, corner, latest arrival at the partition clock
       port that the chip's port constraints allow, the chip port of the
       path that sets it (optional, see Insertion ceiling)
   * - ``latency_ceiling``
     - mode, corner, latest instance latency, from the configuration
       (optional)

A clock's trunk root is the driver of the net that reaches its partition clock
ports. ``extract`` traces each clock from its SDC source through the root mux
and the divider's dont-touch buffer, in every mode, and writes one ``clock``
record per root. A clock defined in several modes on the same root net is one
trunk. The root net may hold partition clock ports and taps only. A buffer,
inverter, clock gate or mux between the root and a port is an error
(``unsupported cell``).

Root arrivals
~~~~~~~~~~~~~

The roots share the clock mux: the divider's clock pin is a tap on the
functional clock's root net, so the load that the plan puts on that net
moves the divided clock's root as well as its own. A root's arrival is
therefore taken from the loads on every root net. ``root_arrival`` gives it
with no trunk cell on any root net. ``root_probe`` gives it with a probe load
on one root net alone, the others bare, at two loads per probed net: the
largest input capacitance among the candidate cells at that corner (P1), and
P1 plus the capacitance of 60 um of the stage table's wire (P2), which covers
a first root cell at the furthest site that the planner gives it. A problem
holds either no ``root_probe`` record, and every root keeps its bare arrival
whatever its load, or exactly two for every clock, mode, corner and probed
clock, with the same P1 and P2 in every record of a corner.

The load that the plan puts on a root net is the input capacitance of its
first root cell and the capacitance of the wire to it, together with the pin
and wire of every partition clock port that the plan leaves on the net. A
root's arrival is its bare arrival plus, for every root net, the change that
the probes of that net show at the net's load: linear between no load, P1 and
P2, and along the line through the P1 and P2 values beyond P2. Its slew is
taken the same way and is never below zero. The changes of separate nets
add, because a load on the functional clock's net moves the divider's clock
pin and a load on the divided clock's net moves only the divider's buffer.
In a cell model of the test chip's mux, divider and buffer at SS (0.10 fF/um
of wire), a BUFx2 2 um from the mux and a BUFx24 2 um from the buffer put the
divided clock's root at 157.86 ps. Probing both nets at once and charging the
change to the divided clock's own load gave 167.69 ps. The per-net probes
give 157.79 ps, and with the BUFx24 50 um from the mux they give 193.25 ps
against 193.46 ps, where a single probe load per net gives 195.93 ps.

A load beyond P2 is taken along the P1 to P2 line, which reads the divided
clock's root early once a partition clock port is left on the functional
clock's root net. In the cell model, a port of 8.53 fF left there with no
wire (10.79 fF in all) put that root 1.1 ps early, and with 60 um of wire
(16.5 fF) 5.5 ps early. The planner keeps the plan and its predictions as
the line gives them, and warns once for every root net, mode and corner
whose load passes P2, with the load and P2, so that you know the roots of
the clocks downstream of that net are predicted early by about that much.
Trim measures the real arrivals, and a refit works from them.

Stage table
~~~~~~~~~~~

One file per corner, written by ``characterize`` in a process with that
corner alone loaded.

.. list-table:: Stage table records
   :header-rows: 1

   * - Record
     - Fields
   * - ``corner``
     - name
   * - ``wire``
     - layer, resistance per um (ohm), capacitance per um (fF), source
       (``extracted`` or ``layer_rc``)
   * - ``cell``
     - master, input pin capacitance, area, width, height, largest output
       capacitance, then optionally x y of the input pin's centre and x y of
       the output pin's centre from the cell's lower left as drawn (the
       cell's centre stands in for both when they are absent)
   * - ``stage``
     - driver master, input slew, fanout, branch length, load capacitance per
       branch, delay, output slew

A ``stage`` is a driver cell whose output net splits at the driver into
``fanout`` equal branches on the trunk layers, each ending in the load. The
delay runs from the driver's input pin to a load pin, and the output slew is
the slew at that load pin. The planner interpolates linearly in branch length,
load and input slew, and never extrapolates: a stage outside the table is not
used.

Plan
~~~~

.. list-table:: Plan records
   :header-rows: 1

   * - Record
     - Fields
   * - ``target``
     - mode, corner, target instance latency
   * - ``ceiling``
     - mode, corner, ceiling on the instance latency, the port
       (``instance/pin``) or ``config`` that sets it, ``met`` or ``missed``
       (once per mode and corner that has a ceiling)
   * - ``level``
     - clock, index from the root (0 is the root stage), kind (``root``,
       ``tree``, ``repeater`` or ``final``), cell, branch length, fanout
   * - ``node``
     - clock, node name, level index, cell, x y, orientation, parent node
       (``-`` for a node driven by the root pin)
   * - ``branch``
     - clock, level index, net, driver node, load (node name or
       ``instance/pin``), planned length
   * - ``segment``
     - net, layer, x0 y0 x1 y1 (one straight piece of a planned route)
   * - ``predict``
     - instance, pin, mode, corner, arrival at the port, slew at the port,
       predicted instance latency
   * - ``unbalanced``
     - clock, instance/pin, reason, detail (may hold blanks; the rest of the
       line)

Change list
~~~~~~~~~~~

A change list starts with a ``design`` record naming the top module. It
names existing objects by instance, pin and net name and new objects by
prefixed names. ``replay`` applies every record but the guide
records, in order. ``guide`` applies the guide records after global routing.

.. list-table:: Change records
   :header-rows: 1

   * - Record
     - Fields
     - Rule
   * - ``add_inst``
     - name, master, x y (lower left), orientation
     - name prefixed, master a listed trunk cell, on a legal site
   * - ``move_inst``
     - name, x y, orientation
     - own instance, legal site
   * - ``swap_master``
     - name, master
     - own instance, same footprint class, legal site
   * - ``remove_inst``
     - name
     - own instance, no connection left
   * - ``add_net``
     - name
     - name prefixed
   * - ``remove_net``
     - name
     - own net, no pin left
   * - ``connect``
     - net, instance, pin
     - pin free
   * - ``disconnect``
     - instance, pin
     - pin on a net that is not dont-touch, unless the net is the tool's own
   * - ``set_ndr``
     - net, rule
     - own net
   * - ``add_guide``
     - net, layer, x0 y0 x1 y1
     - own net or a root net, applied by ``guide``
   * - ``remove_guides``
     - net
     - applied by ``guide``

A legal site lies on the row grid, inside the core, and clear of partitions,
macros, halos, placement blockages, fixed cells and every instance placed by an
earlier record. ``replay`` checks every record against a model of the
database as the earlier records leave it. If any check fails, it prints every
failed record with its line and reason and changes nothing. Otherwise it
applies the records inside the database's journal, so that a failure part way
is undone, and sets every new instance ``FIXED``.

Measurements
~~~~~~~~~~~~

``trim`` writes what it measured on the routed, extracted chip, one process
per mode and corner, and hands it to the planner. It writes the same records
for the rerouted chip (see trim).

.. list-table:: Measurement records
   :header-rows: 1

   * - Record
     - Fields
   * - ``measure``
     - instance, pin, mode, corner, arrival at the port, slew at the port
   * - ``routed``
     - net, driver instance/pin, load instance/pin, routed length from driver
       pin to load pin
   * - ``limits``
     - mode, corner, number of slew violations and number of capacitance
       violations on the pins of the plan's branch nets, from the timer's own
       limits as ``report_check_types -max_slew -max_capacitance -violators``
       lists them
   * - ``port_ceiling``
     - as in the trunk problem, measured on the routed chip

Report
~~~~~~

The report is text for a reader, with machine-readable lines that start with
a keyword.

.. list-table:: Report records
   :header-rows: 1

   * - Record
     - Fields
   * - ``port``
     - mode, corner, instance, pin, predicted arrival, measured arrival,
       insertion delay (see Report), instance latency,
       distance from the target
   * - ``skew``
     - mode, corner, clock or ``all``, cross-partition skew, bar, ``met`` or
       ``missed``
   * - ``insertion``
     - mode, corner, clock, mean, lowest and highest instance latency of
       the clock's ports, from the clock's source to the registers
   * - ``level``
     - clock, index, cells of the level's loads (joined by commas, ``port``
       for a partition clock port), branch count, shortest and longest routed
       length, spread in percent, for each shared level (see report)
   * - ``structure``
     - clock, number of ports, number of shared levels (``-`` when the ports
       differ), same number on every path (``yes`` or ``no``), same cell at
       every level (``yes`` or ``no``), ``met`` or ``missed``
   * - ``spread``
     - clock, widest spread of its shared levels in percent (``inf`` when a
       shortest branch has no length), ``met`` or ``missed`` against the
       level length spread bar
   * - ``final_level``
     - clock, level index of the plan, kind of the plan's level, cells of the
       loads, piece count, shortest and longest routed length, spread in
       percent (``-`` for the final kind, whose wires have chosen lengths),
       for the pieces below the last shared level
   * - ``cut``
     - clock, level index of the plan, net, driver, load, planned and routed
       length, for a branch of a tree or repeater level routed shorter than
       planned by more than the pin allowance and 2% (see report)
   * - ``final``
     - clock, instance/pin, routed length from the last shared level to the
       port along the final stage
   * - ``trim``
     - database kept (``refit`` or ``routed``), reason, then for the routed
       and for the rerouted chip the skew figure in percent of the bar, the
       widest shared level spread in percent and the violations of the
       choice (``-`` for a chip that was not timed)
   * - ``root_chain``
     - clock, number of root stage cells, their masters
   * - ``ceiling``
     - mode, corner, the plan's ceiling record (ceiling, what sets it,
       ``met`` or ``missed`` as planned), then the largest measured instance
       latency and ``met`` or ``missed`` as measured against every port's
       measured latest arrival
   * - ``unbalanced``
     - clock, instance/pin, reason, detail

Every path left unbalanced is listed with exactly one reason from this set.

.. list-table:: Reasons for an unbalanced path
   :header-rows: 1

   * - Reason
     - Meaning
   * - ``dont_touch``
     - a dont-touch net that is not the tool's own lies on the path
   * - ``no_site``
     - no legal site within reach for a stage cell
   * - ``final_out_of_range``
     - the final stage cannot reach the target at some corner
   * - ``blocked_channel``
     - the port's access gcell or every path to it is blocked
   * - ``top_register``
     - a register of the top on a trunk clock, left on its net

A cell that the tool does not handle between a trunk root and a partition
clock port leaves no path unbalanced. ``extract`` stops on it with an
``unsupported cell`` error, as the trunk problem section says, so no plan is
made for such a design.

Planning
--------

Channel graph
~~~~~~~~~~~~~

The channel graph is the gcell grid of the die. A gcell is removed when its
centre lies inside a partition or macro outline or a routing blockage. Halos
and placement blockages do not remove gcells, because they limit cells, not
wires. A port is reached through its access gcell, the gcell that holds the
point half a gcell outside the pin, across the partition edge on the pin's
side. Path lengths are shortest paths on the graph between gcell centres,
found by A*, plus the straight stubs from a pin to its gcell centre.

Gcell centres and edges are compared with obstacle edges and pins in whole
nm, the resolution at which the files give coordinates. A centre that lies
on an obstacle's edge is outside that obstacle, and a point on a gcell edge
belongs to the gcell whose lower or left edge it is. A gcell is removed when
its centre lies inside the union of the removing obstacles (partitions,
macros and routing blockages), which is when each of the four quadrants
around the centre lies within one of them. A centre on the edge that a
partition shares with a routing blockage abutting it is therefore inside,
and the gcell, half in each, is removed, while a centre on an edge with
nothing beyond it is outside. So when a partition's
lower or left edge lies on a gcell centre line, the access gcell of a port on
that edge is the gcell centred on the edge, which is free. Compared in
doubles, that centre fell on either side of the edge: on the nine-partition
synthetic problem of seed 7 (2.16 um gcells), ``u_part7``'s lower edge lies
at y = 249.480 um, the centre of gcell row 115 read 249.48000000000002, the
gcell was removed, and the port was left on its root net as
``blocked_channel``.

Levels
~~~~~~

For the n sinks of one clock and the largest fan-out F that the stage table
allows within the slew limit, the planner lists the products f1 f2 ... fk at
least n with every fi at most F, and keeps the one with the fewest levels,
then the fewest pseudo-sinks, then the shortest estimated wire. Level 1 is
next to the root and has fan-out f1. A pseudo-sink is a dummy load of the same
cell as a real child, so that every node of a level drives the same load. It
is placed at the free gcell farthest from its driver within the level length
that a way leaving the net's tree at the driver reaches, keeping a free gcell
from the other branches, and it is routed that way. Its branch then parts
from its siblings at the driver, so that its first repeater cannot stand
beside one of theirs. On arrangement three a pseudo-sink placed at the
farthest gcell that the whole tree reaches followed its sibling's branch for
85 um, and the two first repeaters stood 1.35 um apart, which guide refused.
Where no such gcell has a site, the pseudo-sink goes to the farthest gcell
that the net's tree reaches, as before.

Clustering runs from the sinks up. With twelve nodes or fewer the planner
tries every partition into clusters of the planned size and keeps the one with
the smallest largest cluster radius. Above twelve it runs greedy matching from
each of the four quadrant starts and keeps the best. Distances are channel
graph path lengths. A merge node is embedded at the legal site that minimizes
the longest path to its children, and the level length is the longest child
path of any node of the level, but at least 27.4 um (50 gcells with the
router's 0.570 um gcells, rounded up to an even count). The detailed router
skips the planned stubs that run back to a gcell's centre and adds jogs of
its own at the pins: on the reduced chip one level-1 branch was routed
0.62 um longer than planned and the other 0.60 um shorter, and 1.22 um stays
within 5% of 27.4 um.

Branch lengths run from pin to pin. The stage table gives the centre of each
candidate cell's input and output pin, and the planner turns it with the
orientation of the cell's row, because a pin of the wider cells lies up to
0.55 um from the cell's centre (BUFx16f), and a branch that reaches the cell
from the far side is that much longer.

Routing and length matching
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch is routed by A* on the channel graph. A branch that is up to 40
gcells (22.8 um) shorter than its level length first has its load moved to a
free gcell whose shortest path from the driver is exactly the level length,
among those that keep the load's own longest path on (to its children, or to
its port for a leaf) the shortest, and three gcells clear of every other cell
of the clock. A longer shortfall, or one where no such gcell can be reached
under the rules below, is made up by detours in free gcells, because a leaf
moved far beyond its port lengthens its final stage by as much. Siting comes first because the detailed router
routes inside each of its work tiles as it finds best and can cut a detour
that the guides ask for, as it cut one level-1 branch of arrangement one from
46.6 to 44.1 um and a detour 8 gcells deep on the reduced chip from 18.6 to
13.2 um, while a branch that is already a shortest path cannot be cut.
A leaf that moves takes its final stage's tail and middle sites along. The
branches of one net are planned
together: they share gcells only from the driver up to the point where they
separate, a detour is placed only after that point, and from there each
branch's gcells are kept apart from every other branch of the same net and
from the other legs of its own detours by at least one free gcell that
neither uses. Gcells that merely touch are not enough, because their guide
boxes would abut. The router follows the union
of a net's guide boxes, so a branch that touched another branch of its net
could be short-cut along it. ``trim`` follows the same rule.

The stage table's wire is a lone wire, and a trunk wire routed beside
another takes capacitance that the table does not hold. On the release run of
arrangement one, root routes beside the level-1 nets took up to 5 fF a net at
the rule's double spacing, which made the ports 17 to 25 ps later at SS than
planned. On the reduced chip a root route laid on a row of M6 straps measured
0.110 fF/um, 23% over the table. Every trunk wire therefore keeps a free
gcell from the wires planned before it and from the power straps on the
trunk layers where it can. A step is charged when it runs in the direction
of another wire's or a strap's straight run, in the same gcell or the next
one across, at either of its ends. A step that leaves the last gcell of a
run still lies half a gcell along it, and a wire is then charged alike in
both directions. The run map that holds those runs has the straps and every
branch planned so far, except the wire's own net, whose branches the
separation rule keeps apart. A root route's map leaves out the final stages,
which a plan lays after it, so that a refit lays it as the plan did, and a
refit knows the tree levels it keeps by their segments.

The branches of a tree level are routed as above, and among the ways of the
fewest steps from the net's tree the one with the fewest gcells without a
free site is taken, then the one with the fewest charged steps. Sites come
first because a level's repeaters are chosen only after every level is
routed, and a repeater cut without a site lengthens the level or leaves a
repeater beside its branch. The charge never lengthens a tree branch, so the
level's lengths stay matched. What matters in a level is the difference
between its branches, not their sum, since a branch moved off a strap while
its sibling cannot move differs from it where both coupled alike. So each
level is matched twice, with the charge and without it, and the matching
kept is the one that leaves fewer branches short, then the one with the
smaller largest difference of charged steps between the level's branches,
then the one with fewer charged steps in all. A level therefore never
differs more in charged steps than it would without the charge. A search
over every combination of sibling ways would find smaller differences but
grows with the product of their ways. Clocks are planned in the order of the
problem's clock records, so the first clock's levels see only the straps.

A root route or final stage wire of P planned steps is searched by A* with
each charged step costing 1.4 steps. If the route found, of C steps, has
no more than P, it is taken and the remaining P - C steps are laid on it as
a detour. Otherwise a final stage wire takes the shortest path with its
detour, its loops charged as below. A final wire is never built longer than
its chosen stage, because its length is what tunes the port. At SS a BUFx4
wire costs 0.20 to 0.27 ps/um, so 4 steps more would move the port by 0.45
to 0.62 ps against the fit's grain of about 0.23 ps, and nothing fits the
port again. The fit's rule for a port built with another stage than fitted
therefore never meets a final wire built longer than its stage. A root route
whose C exceeds P by 4 steps or less takes it with no detour, because the
final stages are fitted after the root routes stand, and 2.3 um more adds
about 0.2 fF at the table's 0.089 fF/um, while a wire on a row of straps
takes 23% more capacitance over its whole length. The plan's predictions use
the route as built. A root route whose C exceeds P by more raises its
clock's least detour to C less the shortest path's steps, and the root
stages are fitted and built again, as for a capped detour (see Root and
final stages). In the last round it is built on the shortest path with its
fitted detour, and the plan warns that the clean route was longer.

A detour is laid as loops of U shape beside the path. Each loop stands on a
straight run of 2 to 4 steps past the point where the branch leaves its
net's tree, on either side, and is as deep as the steps still missing allow,
keeping a free gcell from the rest of the path and from the gcells the wire
keeps clear of. Its charge is the number of charged steps among its own.
The loop taken is the one of fewest charged steps per step it adds, then the
deepest, then the narrowest, then the one nearest the driver, and loops are
added until the wire has its steps. When the loops so chosen leave no room
for the rest, the detour is laid again on the same path taking the deepest
loop first and ignoring the charge. When loops cannot give the steps at all,
the wire leaves its tree at the same gcell for a waypoint and comes back,
each way taking the fewest steps, then the fewest gcells without a free
site, then the fewest charged steps.

A cell's pins can lie in any gcell under the cell, up to a gcell from the
gcell of its centre, and guide stacks a pin from its own gcell. A detour of a
root or final stage wire therefore also keeps one free gcell from every gcell
under the cells at both ends of its branch, and a wire whose guides would
still give a way more than 5% shorter is not built. A final stage that cannot
be built that way is built without the margin, with a warning, and guide
checks it.

Branches longer than a stage allows within the slew limit get repeaters.
Every branch of a level gets the same number of repeaters of the same cell at
the same fractions of its length. A repeater counts as a level of its own.
The cuts are shifted together along the branches to gcells where every
branch has a free site. In the first two of the shift's three passes a cut
is also refused where a gcell beside it in x, where a wider cell's pin can lie,
comes beside another leg of the same branch between the neighbouring cuts,
two steps or more from the cut. Guide stacks a pin from its own gcell, so the
router could join the pin to that leg. On arrangement three a cut at the
start of a detour loop put the repeater's output pin beside the loop's far
leg, and guide refused the branch. A cut taken in the third pass can still
stand at the foot of a detour hook, and on arrangement three the router then
cut the hook, so that piece routed 76.6 um against 85.2 um planned. Holding
the check in the third pass as well moved that cut, but the branch rerouted
for a site then gave guide a shortcut of 105 gcells against 171, so the third
pass keeps the rule before. When no shift in the three passes gives
every branch a site, the nearest shift at which no branch's pin gcell comes
beside another of its legs is taken, and the branches without a site there
are routed another way, as below. A branch that still has no site at a cut is routed
another way, through a gcell with a site near the cut, with the piece ahead of
the cut and the rest of the branch each keeping its number of steps. When no
such way exists, every branch of the level is lengthened by two gcells, the
short branch taking its detour past its last repeater, and the cuts are laid
out again. After three tries the repeater is placed beside its branch and the
planner warns that the level's pieces differ. No shift of a cut makes a
piece longer than it was planned or than its cell reaches within the slew
limit, at the level's fan-out for the first piece and at fan-out one behind a
repeater, because nothing checks the pieces' slews after they are laid out.

The pieces ahead of a level's first cut belong to the net of the level's
driver, and their loads are the first repeaters. Where two of them stand
close together, the detailed router can join one to the other through the
pin accesses on the lower layers, outside the guides, so that one branch is
routed through its neighbour's pin. On arrangement two, two first repeaters
of one driver stood 0.54 um apart in x and in y, and that branch was routed
1.2 um longer than planned, a spread of 6.37% on its level. Each first
repeater's pin gcell therefore keeps at least 4 gcells (Chebyshev distance)
from every gcell of the first piece of every other branch of its net, and
each of those pieces' end keeps as far from its own piece. That leaves a free
gcell between two pin accesses that each reach a gcell beyond their own. The
common shift of the first cut prefers shifts where every branch keeps that
clearance. A branch whose first repeater still lacks it forks off the run
of the sibling it crowds, 4 to 8 gcells before the cut, and steps straight
across by as many gcells, so that both loads hang off one shared run by legs
of equal length. The detailed router builds the least wire that joins a
net's pins, and that tree is then the planned one. On arrangement two a
first piece moved to a parallel run, 25 um beside its sibling's to an end 4
gcells off, was joined to the sibling's load instead and routed 4.6 um long.
Where no fork has room, the branch is routed another way, through a gcell
with a free site within 6 steps of the cut, at exactly the cut's number of
steps from the driver and with its way in clear of the other pieces' ends,
so that the piece ahead stays a shortest path that the router cannot cut.
Either way the first pieces of the net must keep the separation rule. The
branches are laid out in order, so a later branch that moves clears an
earlier one too. A first repeater that is still within 4 gcells of
another branch of its net once the level is laid out is kept, with a
warning. Loads of a level without repeaters are not held to this clearance
beyond the siting rule above.

Once the cells are placed, each cell is moved within its gcell, from the root
down, so that every branch of a level has the same length along its planned
wire. Every load of a level takes the same stub where the sites allow, so
that the next level starts alike. The lengths of a level then agree to
within one site width (0.054 um on ASAP7). The final stages give the leaves
their masters afterwards, which moves an input pin by a few nm (7 nm from
BUFx16f to BUFx12f); settling again among the final cells' sites moved the
toy chip's lengths 0.15 um apart, so it is not done. The pin centres lie off the grids of sites,
rows and gcells, so a load whose pin lies left of its gcell's centre and one
whose pin lies right of it keep a fixed difference between their stubs (4 nm
on the toy chip) that no choice of site removes. Without pin centres in the
stage table the lengths agree exactly when the gcell pitch is a multiple of
the row height and the site width, and otherwise to within the common step
of the three (0.006 um with the router's 0.570 um gcells).

Root and final stages
~~~~~~~~~~~~~~~~~~~~~

Cell delay roughly doubles from FF to SS, while wire delay changes much less,
so a stage of cells and wire in a chosen mix gives a chosen pair of slow and
fast delays. The pairs a stage can add form a cone. The target is one
instance latency per mode and corner that every sink can reach by adding delay
inside the cone, the least such pair, found by a linear program in two
variables per mode. Taking each corner's slowest path as the target is not
enough, because that pair can lie outside a faster path's cone.

The root stage of each clock lies between its root and its first branch point
and aligns the clocks with one another, absorbing the divider's clock-to-output
delay and the difference in mean insertion delay between partition types. The
final stage of each port lies between the last shared level and the port: up
to three cells and up to two wires of chosen length. Its first cell is the
same for every port, so every branch of the last shared level drives the same
load. A wire of a root chain or of a final stage runs from the gcell of its
driver's output pin to the gcell of its load's input pin, because a wide
cell's pins can lie in gcells apart from its centre's (a BUFx16f's pins are
0.7 um apart), and a link of a gcell or two planned between centre gcells
leaves its guides a way round it. The final stage takes one of these forms.

.. list-table:: Final stage forms
   :header-rows: 1

   * - Form
     - Cells after the first
     - Wires of chosen length
   * - Plain
     - none, one or two, beside the first cell
     - from the last cell to the port
   * - Tail
     - one beside the first cell or none, then a tail cell near the port
     - to the tail cell
   * - Split
     - a middle cell a few gcells from the first, then a tail cell
     - to the middle cell and from it to the tail cell

The tail cell sits in the free gcell nearest the port's access gcell, so its
short wire sets the port's slew whatever the chosen wires are. The two wires
of a split stage are driven by cells of different strength, and their delays
grow in different ratios of slow to fast, so together they reach the points
that lie between those of whole cells. A chosen wire is its shortest path
plus a detour of up to 78 steps, in steps of two, and each wire of a split
takes up to 30. No wire is offered more detour than its channel holds.
The longest detour of each wire of a port's forms is found once from the
geometry, by laying it from its shortest path without the run map, and the
fit and the choice of stages offer no option beyond it. The wires to the
tail cell and to and from the middle cell are laid with the margin round the
cells held for them at both ends, when those cells are placed. The wire from
the leaf to the port keeps the bound it had, laid without that margin. A
refit that keeps a port's present stage offers its tail and split wires
without the bound, as before. In a channel two gcells wide a
loop adds 2 steps for every 4 gcells of straight run, so a wire of 5 steps
along it has no room for a detour, and the fit had offered 78 steps.

The abstract's arcs have no slew axis, so every port is held to a common slew
window at each corner. The window's width at a corner is a tenth of the skew
bar divided by the
steepest rise of cell delay with input slew that the stage table shows for a
trunk cell at fanout 1, within the slew limit. As long as a partition's own
clock buffers are no steeper than the trunk cells, two ports in the window
then differ by at most a tenth of the bar in the partition's own delay. On
the test chip's tables this gives about 5 ps at both corners.

A root stage is a chain of at most 20 cells of at most two kinds, ending in the
strongest cell, which drives the root route to the first branch point. The
route may take a detour, scored first at 0, 4, 8, 12, 16, 24, 32, 48, 64, 96,
128, 192 and 256 steps; the six best chains are then scored at every even
step between their best detour's neighbours in that list, since 32 steps
move a root by several ps at the slow corner. Every path between two gcells
has the same parity, so a detour adds an even number of steps. The root route is the one wire that
differs from clock to clock, so a routed capacitance above the stage table's
moves one clock against the other, and more so at a steep slew, because the
cell it drives then runs slower. Its repeaters therefore hold its output slew
to half the slew limit, with the fewest repeaters that do so and then the
least area, since the least area alone put a BUFx4 every 55 um on
arrangement one and raised its insertion delay by about 112 ps at SS. On the reduced chip a 166 um root route planned to
end at 44 ps ended at 58 ps when routed at 1.17 times the table's
capacitance.

The fit is made before the root cells stand, so a root route can find no
room for the detour it asks, or a clean route longer than it asks. A detour
with no room caps that clock's detours at the longest that fits. The
halving runs in even steps from the clean route's excess over the shortest
path, which is the least detour laid on the clean route, up to the detour
asked for, and from none when even that excess cannot be laid. A clean route
longer than asked raises the clock's least detour as above. The root stages
are then fitted again, with no detour below a clock's least detour or above
its cap, the least detour being scored in place of the listed detours below
it, and built again, at most twice. A cap below the least detour bounds it
too. In the last round a capped clock is built with its cap, and a root
route whose clean route is still more than 4 steps over its planned steps is
built on the shortest path with its fitted detour and a warning, since no
round is left to fit it again. The root stages are built in the order of the problem's
clock records, so a later clock's root route keeps clear of an earlier
one's.

A root route's repeaters stand at even fractions of its steps, each on a
free site within 3 gcells of its cut. A shortest path can run a long way
along a partition's halo, where no cut has a site in reach. On arrangement
three both root routes ran 90 um north beside the edge of ``u_fec1``, inside
its 2 um halo, and the third repeater of each found no site. The root route
is therefore also searched with the same run map and every gcell without a
free site charged 10 steps. Only the cuts need a site, so a thin band
without sites across a channel, such as a narrow placement blockage, does not
cut that route off. When the clean route and the shortest path both leave a
cut without a site, it is laid on that sited route, with its detour. A
sited route whose steps exceed the shortest path's by more than the fitted
detour is laid with no further detour, its excess becomes the clock's least
detour, and the root stages are fitted and built again, as for a clean route
longer than asked. A capped detour's halving then starts from that excess
when the sited route can be laid with it. In the last round the sited route
is built so, with a warning. When no sited route exists, the repeater with
no site leaves the clock's ports unbalanced with the reason ``no_site``.

The root stages are fitted three times: to the final stages whose slews lie
within half a window of the ports' typical tail stage, to the tail and split
forms alone, and to every form. Each of these fits is made at the least target
and at targets raised by 10 to 180 ps at the slow corner along the lower edge,
the middle and the upper edge of the cone, because a later target gives the
root stages more cells to choose from. The fit kept is the one whose final
stages then spread least, counting each ps of raise as 0.02 ps of spread. A
raised target is scored only within the insertion ceiling (below). A
refit takes the measured timing of every clock back to root stages of the
strongest cell alone on every root net and fits from there, as a plan does.
Fitted from the root stage in place, every refit of a plan to its own
predictions raised the target again.

Each root's arrival is taken from the loads on every root net, as Root
arrivals says, in the fit, in the predictions and in a refit alike. Within
one fit the clocks are fitted one at a time, a clock after every clock whose
root net moves its root by 0.01 ps or more at P2, and otherwise in the order
of the problem's clock records. A clock is fitted with the first root cells
already chosen for the clocks before it and with the strongest cell, at its
planned site, on the root nets of the clocks after it. On the test chip the
functional clock is therefore fitted first, and the divided clock's root is
timed with the functional clock's chosen first cell. Two clocks whose root
nets each move the other's root by 0.01 ps or more are refused with an error
that names them, because a mux and a divider never give that. A refit that
changes one clock's first root cell thereby moves the roots downstream of
its net in its predictions. In the cell model above, a refit that replaced
the functional clock's BUFx24 with a BUFx2 moved the divided clock's root
9.81 ps earlier, which the per-net probes predict to 0.04 ps.

The final stages are chosen together with the window's place, which
is the one where the largest error is least. The target moves to the middle
of what the ports reach, and the choice is repeated. When no place of the
window holds a stage of every port, the window is widened by half, up to four
times, and after that the stages are chosen without one. A port none of
whose stages inside the window can be built (its detours find no room) is
built with the best stage outside it, with a warning, because a port out of
the window costs only slew matching while a port left unbuilt stays on the
root net. Each of these tries takes the stages in order of their largest
error, 64 at most. A port that none of them builds then tries, in the same
order, the stages whose wires all take their shortest paths, and is reported
``no_site`` only when none of those can be built either.

A stage that cannot be built as fitted is replaced by the port's next best
option, and the port's latency moves with it. A port is moved when its built
option's largest distance from the target, over every mode and corner, is
more than 0.5 ps above that of the option fitted for it, and the planner
warns for every moved port, with both distances. When any port moved, the
options that failed to build for it are kept as unbuildable for that port,
the root and final stages built so far are taken out, and the root stages and
then the final stages are fitted and built again without those options. This
is done at most twice. Of the builds made, the one whose largest distance of
any port from the target, over every mode and corner, is least is kept (the
earlier one on a tie), and only its warnings are printed, with the number of
builds made. A moved port of the kept build that ends beyond its limit is
listed ``final_out_of_range`` with the detail ``built with another option
than fitted``. An option is kept unbuildable even where the next build might
have room for it, so a later build never retries it.

A port is reported
as ``final_out_of_range`` when its largest distance from the target, over
every mode and corner, exceeds the limit of the corner where it occurs. A
corner's limit is a quarter of its skew bar, and at least 1 ps. A port that
has no final stage is already listed with another reason (``blocked_channel``,
``no_site`` or ``dont_touch``) and is not listed ``final_out_of_range``,
because a path is listed with exactly one reason.

A sink's insertion delay at a corner is the maximum clock tree path less half
its ``sink_skew``, which is the midrange of the late arrivals that the
Figures take, and the arcs' midrange where it has none. The arcs' midrange
runs early by half the gap between their span and the internal skew (3.35 ps
for the FFT and 2.1 ps for the FEC at SS on arrangement one).

The planner's skew bar at a corner is the largest internal skew of any sink,
taken from its ``sink_skew`` record. A sink without one stands in with its
arcs' span (maximum less minimum clock tree path), which is wider than the
internal skew, because the abstract's minimum is the earliest early arrival
and its maximum the latest late arrival, and the two differ at one pin by the
pin capacitance ranges of the library (up to 12 ps on the FFT). On
arrangement one the spans are 32.6 ps at SS and 27.6 ps at FF, the internal
skews 25.9 and 26.4 ps, the judge's bars to 0.01 ps.

Insertion ceiling
~~~~~~~~~~~~~~~~~

The chip's port constraints count the trunk's insertion delay, so a later
target costs hold slack on the paths from the chip's data inputs into the
partitions and setup slack on the paths from the partitions to the chip's
data outputs. A ``port_ceiling`` record gives the latest arrival at a
partition clock port that those paths allow, and a ``latency_ceiling`` record
a latest instance latency from the configuration. A port's latency ceiling in
a mode and corner is its latest arrival plus its insertion delay at that
corner. The ceiling of a mode and corner is the configured one where the
configuration gives it, and the least of every port's latency ceiling
otherwise, so the configured ceiling replaces the ports' ceilings in that
mode and corner and can lift them as well as lower them. A mode and corner
with neither has no ceiling. With a port ceiling of 672.7 ps from extract and
a configured 900 ps, the ceiling is 900 ps.

The least target is always scored. A raised target is scored only when, in
every mode and corner with a ceiling, it lies at least the corner's limit (a
quarter of the skew bar, at least 1 ps) below the ceiling, because a port can
end that far from the target without being listed. A plan meets the ceiling
of a mode and corner when every predicted instance latency is at most the
configured ceiling, or, without one, when every port's predicted arrival is
at most its latest arrival. The plan's ``ceiling`` record says ``met`` or
``missed``.

When the least target itself lies above a ceiling, the ports cannot all
balance below it. The planner then keeps the least target, since balance is
the trunk's own bar and the flow's hold repair can still lengthen the input
paths, writes the plan, and prints a warning for every port, mode and corner
over its ceiling, with the amount and the chip port whose path sets it (or
``config``). Its exit status stays 0. A refit comes after the last repair, so
it is held to the ceiling more strictly (see Planner command line).

Setup on input paths and hold on output paths give floors on the insertion
delay, which a later target only eases. They are not read.

Planner command line
--------------------

The planner is the program ``sinope-plan``, built with CMake into
``build/planner``. The Tcl layer runs it for ``sinope plan`` and ``sinope
trim``, and you can run it alone on any problem, written by ``extract`` or by
its own generator. It prints its progress on stdout, one line a step, each
starting with ``sinope-plan:``. A fault is printed on stderr as ``sinope
error: FILE:LINE: reason`` and ends the run with exit status 1. Every output
is written under a temporary name and renamed only when all are complete, so
a failed run leaves no output behind.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Reads
     - Writes
   * - ``sinope-plan plan --problem P --stages S_SLOW S_FAST --plan OUT --changes OUT``
     - trunk problem, stage tables
     - plan, change list
   * - ``sinope-plan refit --problem P --stages S_SLOW S_FAST --plan IN --measure M --plan-out OUT --changes OUT``
     - trunk problem, stage tables, plan, measurements
     - new plan, delta change list
   * - ``sinope-plan choose --problem P --plan IN --measure M (--plan-refit IN --measure-refit M | --no-refit REASON) --out OUT``
     - trunk problem, the routed chip's plan and measurements, and the
       refit's plan and the rerouted chip's measurements, or the reason
       (``no_reroute`` or ``reroute_failed``) why there are none
     - the choice (see trim)
   * - ``sinope-plan levels --problem P --plan IN --measure M --out OUT``
     - trunk problem, plan, measurements with the ``routed`` records
     - the report's ``level``, ``structure``, ``spread``, ``final_level``,
       ``cut`` and ``final`` records (see report) after a ``sinope-levels 1``
       line, then a ``counts`` record: shared levels, those over 5%,
       structures, those missed, final-stage levels over 5%, cuts
   * - ``sinope-plan check --problem P [--stages S_SLOW S_FAST]``
     - trunk problem, stage tables
     - nothing
   * - ``sinope-plan audit --problem P --stages S_SLOW S_FAST --plan IN``
     - trunk problem, stage tables, plan
     - one line per structural fault, exit status 1 if there is any
   * - ``sinope-plan synth --instances N --seed S --out P [--blockages K] [--mirror] [--top-register] [--stages-out BASE]``
     - nothing
     - synthetic problem, and stage tables ``BASE.ss`` and ``BASE.ff``

The stage tables are given in the problem's corner order, slow first, and
each must name the corner it stands for.

.. list-table:: Options of plan and refit
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--prefix``
     - ``sinope_``
     - Prefix of every instance and net the planner creates
   * - ``--slew-limit``
     - 60
     - Largest slew on a trunk net, in ps
   * - ``--ndr``
     - prefix followed by ``trunk``
     - Rule named in every ``set_ndr`` record

Every file starts with its format line: ``sinope-problem 2``,
``sinope-stages 1``, ``sinope-plan 2``, ``sinope-changes 1`` and
``sinope-measure 2``. Version 2 of the problem replaced the three probe
fields that version 1 allowed at the end of a ``root_arrival`` record, which
probed every root net at once, with the ``root_probe`` records, and added
the ceilings. A file of version 1 is refused, and extract must run again. A change list then has its ``design`` record.

The planner creates buffers only, and connects them by the pins ``A`` (input)
and ``Y`` (output). A ``node`` record gives the lower left of the cell, as
``add_inst`` does, and the orientation of its row: ``N`` on even rows counted
from the row origin and ``FS`` on odd rows. Each new net is named after its
driver, followed by ``_net``, except the nets of the root and final stages,
which keep their names when a refit changes their cells
(``PREFIXCLOCK_root_route``, ``PREFIXCLOCK_portN`` for the wire to the N-th
``sink`` record of the problem, and ``PREFIXCLOCK_portN_linkJ`` for the wire
into its J-th cell after the first). The cells of a final stage are named after
its first cell with ``_f1`` and ``_f2`` beside it, ``_mid`` for a middle cell
and ``_tail`` for a tail cell, and ``refit`` tells the stage's form from these
names. The root net keeps its root pin and its taps
and gains the first cell of the root stage. The plan lists the root net's
branches to its taps too, because the guide step replaces the net's guides.
Every guided net gets a ``remove_guides`` record ahead of its ``add_guide``
records. A guide box covers the gcells of one segment on the segment's layer,
the first ``wire`` layer of the stage table for horizontal pieces and the
second for vertical ones. Guides on the pin layers are left to ``guide``.

A planned length is the length along the branch's segments from pin to pin:
the gcell path of the branch plus the stubs from its pins to the centres of its
end gcells. A stub is an L that meets the path's run at the gcell centre
end-on, turning the other way where that keeps it off the run, and a stub
that cannot keep off its run is counted only as far as the run does not
overlap it. Lengths below the stage table's shortest
length, loads below its smallest load and slews below its smallest slew are
timed at those smallest values, which only adds delay.

``refit`` keeps every root and final stage whose replacement would gain less
than 0.5 ps. It guides a branch again when the branch belongs to a shared
level (see report) of two or more branches whose routed spread is over 4%, and
its routed length is off its planned length by more than the pin allowance
plus 2% of the planned length, because the level spread counts against its bar
there. The pin allowance is 0.70 um, the largest deviation from plan of any
branch of a shared level that the router neither cut nor joined to another
pin, on five routed trunks of both arrangements and the reduced chip (0.700,
0.660 and 0.562 um were the largest on arrangement two, arrangement one and
the reduced chip). Such deviations come from the pins, which lie up to a gcell
from the gcell of their cell's centre, and from the detailed router, which
skips the planned stub back to the gcell centre and adds jogs of its own, so
they come back the same from the same guides. On the reduced chip a 27.4 um
level was routed 0.62 um long on one branch and 0.60 um short on the other, a
4.45% spread, and guiding both again gained nothing. The first piece of
arrangement two that the router joined to its sibling's load was 4.6 um long
and is still guided again.

The allowance alone could leave a level over the 5% bar with no branch to
guide again: two branches 1.23 um long and short on a 26.5 um level spread
9.7%. When the routed spread of a shared level is over 5% (unrounded), the
refit therefore also guides again the branch whose routed length lies
furthest from the median of the level's routed lengths, and of two equally
far the one further off its own plan. A router cut of 1.14 um on a 26.5 um
level, with a sibling routed 0.60 um long, spreads 6.9%, and the cut branch
is guided again while the sibling, within its allowance, is not. The spread
itself is taken as routed, not less the allowance. The refit guides these
branches again also when it keeps the trunk as built, whose change list then
holds those guide records and no cell record. A root link is the only branch
of its shared level, and a final-stage wire or a piece below the last shared
level is not held to the spread bar. Their routed lengths are already in the
measured arrivals that the refit starts from, and they are never guided
again.
When a refit can build no new final stage for a port,
it keeps the port's present stage as routed and warns, because dropping the
stage would leave the port on its root net. The refit keeps the whole plan,
and writes a change list with only its ``design`` record and any guide
records of the rule above, unless its
predicted spread of instance latencies, taken against each corner's skew
bar, is narrower than the measured one by a margin. The margin is 10% of the
bar when the measured spread already meets the bar, since a refit costs a
detailed reroute, and 0.5 ps otherwise. A refit to measurements equal to the plan's
predictions writes a change list with only its ``design`` record, and the
predictions of a refitted plan carry each port's measured error.

A refit takes each port's latest arrival from the measurements' ``port_ceiling``
record where there is one, measured on the routed chip with the flow's
repairs in it, and from the problem otherwise. Its excess at a mode and
corner is the amount by which its arrival lies after its latest arrival, or
none. The ceilings bound the refit's target as they bound a plan's: a raised
target is scored only the corner's limit below the ceiling, so where the
least target is the only one below it, the refit keeps the least target. A
refit whose predicted excess at any port, mode and corner exceeds the
measured excess there by more than 0.1 ps costs hold or setup slack that no
repair after trim restores. It is applied only when it takes a skew bar that
the routed chip misses to met, because the bar is the trunk's own figure
and a small excess counts among the port violations, whose bar allows the
noise of a rerun. The planner then warns with the port, the mode, the corner
and both excesses, and with the measured and predicted spreads against the
bar. Otherwise the refit is not applied: the trunk is kept as routed, the
change list holds only the guide records of the rule above, and the planner
warns with the same figures. For example, a routed chip at 105% of the SS bar
with ``u_fft0/clk`` 0.48 ps before its latest arrival, and a refit that
meets the bar at 60% with that port 0.22 ps after it, is applied with a
warning.

``synth`` writes a problem of N partitions of two types in an irregular grid
with channels of 20 to 30 um, halos, a macro, K placement and routing
blockages in the channels, two clocks with a divider tap and, with
``--mirror``, every other partition mirrored. The same arguments always give
the same files.

Figures and bars
----------------

Timing figures come from flat static timing of the whole chip after routing
and extraction, in a fresh sta process per mode and corner: the top's final
netlist and every partition's final netlist, the top's SPEF and each
partition's SPEF read per instance, the slow (SS) and fast (FF) corners, and
5% early and late derates on cells and nets.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Definition
   * - Clock arrival
     - Late arrival (late derate) of the clock's active edge at a register or
       SRAM clock pin, counted from the edge at the clock's source. The early
       arrival is not used, so the derate scales every arrival alike and adds
       no skew of its own.
   * - Instance latency
     - Midrange (mean of the earliest and the latest) of the clock arrivals at
       the instance's register and SRAM clock pins. This is the quantity that
       the abstract's minimum and maximum clock tree path arcs bound.
   * - Internal skew
     - Latest minus earliest of those arrivals within one instance
   * - Cross-partition skew
     - Largest difference in instance latency between any two instances, per
       mode and corner
   * - Skew bar
     - The largest internal skew of any single instance, at the same mode
       and corner
   * - Level length spread
     - Longest minus shortest routed branch, over the shortest, per level of
       each clock, from driver pin to load pin along the routed wire. The
       branches of a level run from the cells of the level above (the root
       for level 1) to the level's own cells, pseudo-sinks included, down to
       the branches that end at the first cells of the final stages. The
       wires inside a final stage are not held to it.
   * - Last shared level
     - On the path from a trunk root to a port, the last cell that drives
       more than one branch. The branches it drives end at the first cells of
       the final stages, and they are the last ones held to the spread bar.
       The chain of single-fanout cells from a final stage's first cell to
       the port is that port's final stage, and only it may differ.
   * - Cross-partition path
     - A timing path that starts at a register or SRAM clock pin of one
       partition instance and ends inside another
   * - Trunk net
     - A top-level net on the clock path from a trunk root to a partition
       clock port, through buffers and inverters only, with the pins that
       the same flat net has inside the partitions
   * - Cross-partition net
     - A net on a cross-partition path between the two partitions, through
       top-level buffers and inverters only
   * - Other violations
     - Setup and hold endpoints that are not on a violating cross-partition
       path, and slew, capacitance and fanout pins that are on neither a
       trunk nor a cross-partition net, counted per mode and corner
   * - Added area
     - Cell area of the trunk, its dummy loads and the repair on trunk and
       cross-partition paths, measured as the flat chip's standard-cell area
       minus the baseline's on the same arrangement

.. list-table:: Bars
   :header-rows: 1

   * - Bar
     - Limit
   * - Cross-partition skew
     - at most the skew bar, every mode and corner
   * - Structure
     - every path of a clock from root to the last shared level has the same
       number of levels and the same cell at each level
   * - Level length spread
     - at most 5%
   * - Hold on cross-partition paths
     - no violation
   * - Max slew and max capacitance on trunk nets and cross-partition paths
     - no violation
   * - Setup TNS on cross-partition paths
     - no worse than the baseline's
   * - Other violations
     - no worse than the spread between two baseline runs with no edits
   * - Added area
     - at most 2% of the flat chip's standard-cell area
   * - Trunk build run time
     - at most twenty minutes at full size

The added area's base is the flat chip's standard-cell area: every partition
instance's standard cells plus the top's own. Arrangement one has about 132,000
cells at about 0.12 um2 each, about 16,000 um2, so the trunk and its repair may
add about 320 um2.

The baseline is the same placed top run through OpenROAD's
``clock_tree_synthesis`` with insertion delay on, its stock repair steps,
global and detailed routing and extraction, and judged by the same scripts.

Static IR drop
--------------

Static IR drop is held to 5% of the supply on each supply net, VDD and VSS,
at the slow corner, where VDD is 0.63 V. This is the sign-off bar for static
drop. The drops of the two levels add, because the worst cell of a partition
sees the top's drop at the partition's supply pins plus the partition's own
drop from those pins, so the bar is shared out between the levels.

.. list-table:: Shares of the static drop
   :header-rows: 1

   * - Level
     - Ideal sources
     - Loads
     - Share
     - Limit at 0.63 V
   * - Partition
     - its M7 supply pins
     - its own cells and SRAMs
     - 4%
     - 25.2 mV
   * - Top
     - its M8 supply pins
     - its own cells and the M7 pins of every partition instance, each
       instance drawing its own partition's power
     - 1%
     - 6.3 mV

The shares add up to the bar: 4% + 1% = 5%, that is 25.2 mV + 6.3 mV =
31.5 mV = 0.05 x 0.63 V.

The drop is OpenROAD's static analysis (``analyze_power_grid``) of the
routed database with its extracted SPEF. Each instance draws the power that
OpenSTA gives it at SS with its default vectorless activity, and a
partition instance draws the power of its own check, which the analysis
ties to the centre of each of the instance's M7 supply pins. The sign-off
tool's own drop check runs on a simulated workload instead, and the project
does not run it.

Command reference
-----------------

``bin/sinope STEP -config FILE [options]`` runs one step. The OpenROAD steps
run ``openroad -exit -no_splash`` on ``tcl/sinope_STEP.tcl`` and pass their
options in the environment variable ``SINOPE_OPTIONS``. Each process writes
its whole log to ``WORK/logs``, and the terminal gets its progress lines and,
at the end of the step, every fault line once. A file option that is left
out takes the default in the table, where ``WORK`` is ``sinope(work)``.

.. list-table:: Commands
   :header-rows: 1

   * - Command and options
     - Default
     - Processes
   * - ``extract [-db FILE] [-out FILE]``
     - ``sinope(db)``, ``WORK/problem``
     - one per mode and corner (the first mode at the slow corner runs
       alone first), then one that writes the problem
   * - ``characterize [-corner NAME] [-out_dir DIR]``
     - every corner, ``WORK/stages.CORNER``
     - one per corner
   * - ``plan [-problem FILE] [-out_dir DIR]``
     - ``WORK/problem``, ``WORK/plan`` and ``WORK/changes``
     - ``build/planner/sinope-plan plan`` (``SINOPE_PLANNER`` overrides)
   * - ``replay [-db FILE] [-changes FILE] [-out FILE]``
     - ``sinope(db)``, ``WORK/changes``, the input database
     - one
   * - ``guide [-db FILE] [-problem FILE] [-plan FILE] [-changes FILE] [-out FILE]``
     - ``sinope(db)``, ``WORK/problem``, ``WORK/plan``, ``WORK/changes``, the
       input database
     - one
   * - ``trim [-db FILE] [-spef FILE] [-out FILE]``
     - ``sinope(db)``, ``sinope(spef,CORNER)``, the input database
     - one per mode and corner, one for the routed lengths, the planner's
       ``refit``, one that applies the delta, reroutes and extracts, then
       again one per mode and corner and one for the routed lengths, and the
       planner's ``choose``
   * - ``report [-db FILE] [-spef FILE] [-out FILE]``
     - ``sinope(db)``, ``sinope(spef,CORNER)``, ``WORK/report``
     - one per mode and corner, one that writes the report

At most ``SINOPE_JOBS`` (3) processes run at once, and replay, guide and trim
use ``SINOPE_THREADS`` (3) threads. An output database is written under a
temporary name and renamed, so a failed step leaves no output.

Configuration keys beyond those of the Configuration section:

.. list-table:: Further configuration keys
   :header-rows: 1

   * - Key
     - Meaning
   * - ``gcell``
     - Gcell size in um, used when the database has no gcell grid yet.
       Without it, extract takes 15 times the average track pitch of the
       second routing layer, which is the global router's own choice on
       ASAP7 (0.570 um).
   * - ``rcx_rules``
     - RCX rules that characterize measures the trunk layers with and trim
       extracts the routed and the rerouted chip with
       (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``)
   * - ``layer_rc``
     - Script of ``set_layer_rc`` commands, read only when there are no RCX
       rules (``$FLOW_HOME/platforms/asap7/setRC.tcl``). Its wire records
       then carry the source ``layer_rc``.

extract
~~~~~~~

A partition clock port is an input of a ``CLASS BLOCK`` instance whose
Liberty pin is a clock. A block instance with such a port on a trunk root net
is a ``partition`` obstacle, and every other block a ``macro``. Only routing
blockages on the trunk layers are written. Parts of the core that no row
covers (rows cut around macros) are written as ``place_blockage`` obstacles
named ``row_gap_N``. A sink's position is the midpoint of the outer edge of
its pin shape, and its layer is the highest routing layer of the pin.

Clock arrivals are the mean of the early and late rising arrival, and slews
are the late rising slew. The root arrival is timed with the partition ports
taken off the root net in memory, as replay leaves it. The placed wires, the mux's and the divider's among them, are timed with the
stage table's wire model before the roots are timed: the mean resistance and
capacitance per um of the trunk layers, measured as characterize measures
them (below), given to ``set_wire_rc`` for signal and clock nets. The
platform's own placement estimate (0.173 fF/um) put the divided clock's root
37.6 ps late at SS on arrangement one, where the nets routed at about
0.11 fF/um. The
database is never written. Extract stops on a database that already holds objects with the
prefix.

After the bare arrivals, extract sets a probe load with ``set_load
-pin_load`` on one clocked root net at a time, the others bare, at P1 and
then at P2 (Root arrivals), times the design again with a full update, since
a generated clock keeps its source latency across an incremental one, and
writes the arrival and slew at every clocked root pin as a ``root_probe``
record. With two root nets that makes five timing updates per mode and
corner.

Then it puts the partition clock ports back on their root nets in memory,
takes the probe loads off, times the design again and writes a
``port_ceiling`` record for every partition clock port p of an instance i
that has port paths. The slack s is the least of the hold slacks of the paths
from the chip's data inputs (inputs with an input delay that are no clock
source) to the input pins of i, and of the setup slacks of the paths from the
output pins of i to the chip's data outputs (outputs with an output delay).
The latest arrival is a + s / k, where a is the mean of p's early and late
clock arrival and k the ratio of p's late arrival to a, because every ps that
the trunk adds to the arrival at p costs k ps of those slacks (k is 1.05
under the test chip's derates). The arrival that the ports have in this
state does not matter, since a and s move together. The record names the
chip port of the path with the least slack. The ceilings are read before
the flow's hold repair, on placement parasitics, so a chip whose input paths
are short gets a low ceiling that the repair would raise. ``latency_ceiling``
in the configuration then replaces it with the ceiling that you choose.

characterize
~~~~~~~~~~~~

The wire records are measured with the RCX rules on a 100 um test wire at
minimum width with no neighbour, since the trunk's rule keeps other wires at
twice the minimum spacing and the channels leave the trunk mostly alone.
Routed trunk nets on arrangement one measured 0.095 to 0.111 fF/um on M6,
against 0.095 for the lone test wire and 0.159 for one with a neighbour on
each side at twice the minimum spacing. The capacitance is the ground and
coupling capacitance together. The test
netlist is built in memory beside the placed top and never written. Each
branch is half on the first trunk layer and half on the second, in 10 um
sections, in a SPEF that the timer reads. Every candidate must be a buffer.

.. list-table:: Stage grid
   :header-rows: 1

   * - Axis
     - Values
   * - Input slew
     - 0.1, 0.25, 0.5 and 1.0 times ``sinope(slew_limit)``
   * - Fanout
     - 1 to 8
   * - Branch length
     - 0.5, 2, 10, 25, 50, 75, 100, 150, 200 and 300 um
   * - Load per branch
     - every candidate's input capacitance, and 2, 5, 10 and 20 fF

The delay and slew are those of a rising edge at the first branch's load pin.

replay
~~~~~~

Beyond the rules of the change list, a legal site must lie on an existing
row of the database with an orientation that the row allows (``N`` or ``FN``
on an ``N`` row, ``FS`` or ``S`` on an ``FS`` row), and ``swap_master`` keeps
the signal pins. New nets get the signal type ``CLOCK``. The records are
applied between ``odb::dbDatabase_beginEco`` and ``endEco``, followed by
``global_connect`` and ``detailed_placement``. A failure calls ``undoEco``
and puts back the pin order of every touched net, because the restored
database must write the same DEF. The trunk rule is created after the journal
closes: minimum width on every routing layer and twice the minimum spacing
on the trunk layers. For tests, ``SINOPE_TEST_FAIL_AFTER=N`` (or ``end``)
raises a failure after N records (or after legalization), and
``SINOPE_TEST_DEF=PREFIX`` writes ``PREFIX.before.def`` and
``PREFIX.after.def`` around a restored failure.

guide
~~~~~

Guide needs the gcell grid of the global router and stops when its pitch is
not the problem's ``gcell``. Inside the journal it removes the guides of
every net of the plan's branches, applies the change list's guide records,
and writes a guide along each segment, over whole gcells on the segment's
layer, and a stack on every layer from each pin's lowest layer to the upper
trunk layer. A stack covers the pin's own gcell and reaches the nearest
planned gcell, because a supply strap beside a partition edge can fill the
pin's own gcell on a trunk layer. A wider stack joined a partition pin to its
final stage's cell a few gcells away and let the router cut out the whole
final stage detour. Guide then reads the
guides back and checks them.

.. list-table:: Guide check
   :header-rows: 1

   * - Check
     - Fault when
   * - Coverage
     - a gcell of a planned segment has no guide on the segment's layer
   * - Extent
     - a guide covers a gcell that is neither planned nor under a pin stack
   * - Separation
     - two branches of one net share or touch (side by side) a gcell after
       the gcell where they separate, or one branch passes a gcell twice or
       has two legs side by side
   * - Joining
     - the planned segments do not join a branch's driver to its load
   * - Shortcut
     - the union of a net's guides gives a way from a branch's driver to its
       load shorter than the planned path by more than two pin reaches and
       5%. On a final-stage wire, which is the only branch of its level and
       which trim times as routed, this is a warning and the wire is left to
       trim

trim
~~~~

Trim measures every partition clock port in a process per mode and corner
(top netlist, ``sinope(spef,CORNER)`` and the partitions' abstracts), with the
slew and capacitance violations on the plan's branch nets, and every branch
of the plan along its routed wire, and writes ``WORK/measure``. The planner's
``refit`` gives a new plan and a delta. The delta is applied as replay applies
a change list, with the fillers taken out first. The wires of the nets that
the delta touches or that legalization moves are destroyed, the touched trunk
nets get new guides as in guide, and ``detailed_route`` reroutes them once,
on ``SINOPE_THREADS`` threads. The fillers are put back after the reroute, as
the stock flow fills after routing, because the router otherwise reads every
filler of the chip (186,391 on arrangement two) for nothing.

In each mode and corner process trim also writes a ``port_ceiling`` record for
every measured port, found as extract finds it but on the routed chip with
its SPEF and with the flow's repairs in it.

The refit's prediction is not trusted on its own, because the router can cut
a detour that a refitted wire asks for. On arrangement two the refit predicted
3.1% of the skew bar, and the rerouted chip measured 25.7%, with one final
wire routed 10.2 um shorter than planned. Trim therefore times the rerouted
chip again and keeps whichever of the two databases measures better. The
process that reroutes writes the rerouted database first and then extracts
it with ``sinope(rcx_rules)`` (one model, ``define_process_corner
-ext_model_index 0``) into a SPEF, because extraction orders the wires again
and drops the router's min-area patches, so the database must never be
written after it. The rerouted chip is then measured exactly as the routed
one was, in one process per mode and corner with that corner's Liberty alone
and the new SPEF, and its branches along the refit's plan in one more
process. Two corners never share a process, because a divided clock is timed
wrong at FF in a session that holds both. The measurements go to
``WORK/measure.refit``.

The two timings are comparable only when the given SPEF and trim's own
extraction agree. The process that measures the routed lengths therefore also
extracts the routed database in memory with the same rules, without writing
it, and stops with an error when the total capacitance of any net of the
plan's branches differs by more than 1% from its ``*D_NET`` total in the
SPEF of any corner. The flow's SPEF comes from the same rules, one model
and one file for both corners, and on arrangement two it and a separate
extraction of the same routed database agreed exactly on all 45 nets of the
plan's branches. A configuration that gives each corner a SPEF of its own,
extracted with other models, is therefore stopped by this check, and you
trim such a chip only once trim extracts each corner with its own model.

``sinope-plan choose`` gives each database three figures:

.. list-table:: Figures of the choice
   :header-rows: 1

   * - Figure
     - Definition
     - Bar
   * - Skew figure
     - The largest, over every mode and corner, of the spread of instance
       latencies over every port of every clock together, divided by the
       planner's skew bar of that corner. A clock is not taken alone, since
       the root stages align the clocks with each other and the skew between
       partitions counts over any two instances. The instance latency is the measured arrival plus
       the insertion delay, as in the report, and a port that the plan leaves
       unbalanced for another reason than ``final_out_of_range`` is left
       out. The refit decides with the same figure.
     - at most 1
   * - Level figure
     - The widest spread of any shared level of any clock, formed as the
       report forms it from the ``routed`` records and the database's own plan
     - at most 5%, the spread compared unrounded
   * - Violations
     - The sum of the ``limits`` records over every mode and corner, and
       for the rerouted chip also every port, mode and corner whose
       measured excess over its latest arrival (see Insertion ceiling) is
       more than 0.1 ps larger than on the routed chip. The excess of a port
       is the amount by which its measured arrival lies after the latest
       arrival of its ``port_ceiling`` record in the same measurements, and
       a measurement without ``port_ceiling`` records adds nothing.
     - none

The database that meets more of the three bars is kept. When both meet as
many, the lower skew figure decides, then the narrower level figure, then the
fewer violations, and when every figure is equal (the arrivals are written to
thousandths of a ps) the routed database is kept, since the reroute then
gained nothing. No margin is asked of the rerouted chip, because its reroute
is already paid for. When the delta holds no record, nothing is rerouted and
the routed database is kept without a second timing. When the reroute leaves
routing violations or unrouted nets, trim warns, keeps the routed database
with reason ``reroute_failed`` and still ends with status 0. The report's
``skew`` and ``trim`` records then still show any bar that the routed
database misses.

.. list-table:: Outputs of trim
   :header-rows: 1

   * - File
     - Rerouted chip kept
     - Routed chip kept
   * - ``-out`` database
     - the rerouted database
     - a copy of the ``-db`` database (nothing is written when the two are
       the same file)
   * - ``WORK/plan.trimmed``
     - the refit's plan
     - a copy of ``WORK/plan``
   * - ``WORK/delta``
     - the refit's delta
     - a change list with its format line and ``design`` record alone
   * - ``WORK/plan.refit``, ``WORK/delta.refit``
     - the refit's plan and delta
     - the refit's plan and delta, kept for you to read
   * - ``WORK/measure``, ``WORK/measure.refit``
     - the routed and the rerouted chip's measurements
     - the same, ``WORK/measure.refit`` only when a reroute was timed
   * - ``WORK/trim.choice``
     - the figures and the choice
     - the figures and the choice

The old change list followed by ``WORK/delta`` thus always rebuilds the
database that trim kept, and ``WORK/plan.trimmed`` is always its plan, as a
netlist drop needs. ``WORK/trim.choice`` starts with ``sinope-choice 1`` and
holds these records:

.. list-table:: Choice records
   :header-rows: 1

   * - Record
     - Fields
   * - ``figures``
     - database (``routed`` or ``refit``), skew figure in percent of the bar,
       mode and corner where it occurs, level figure in percent, clock and
       index of that level, violations
   * - ``kept``
     - database (``routed`` or ``refit``), reason: ``bars``, ``skew``,
       ``level``, ``violations``, ``tie``, ``no_reroute`` or
       ``reroute_failed``

A ``figures`` record of the rerouted chip is written only when it was timed.

Trim prints the figures of both databases, the refit's prediction beside the
rerouted chip's measurement, and the choice with its reason:

.. code-block:: text

   sinope trim: routed chip: skew 51.44% of the bar (func ss), widest shared level 3.15% (clk_func 4), 0 violations
   sinope trim: rerouted chip: skew 25.66% of the bar (func ss, 3.1% predicted), widest shared level 3.15% (clk_func 4), 0 violations
   sinope trim: kept the rerouted chip, whose skew figure is lower (both meet every bar)

The second timing costs about 50 s on arrangement two, against a trim of
1123 s that is mostly the detailed reroute. From the release run's logs, the
four timing processes took about 33 s three at a time, the routed lengths
2 s, and an extraction of the whole top at most 6 s, once for the rerouted
chip and once for the check of the given SPEF.

report
~~~~~~

The report's first line is ``sinope-report 2`` and every line for the reader
starts with ``#``. The insertion delay is the planner's (see below), the instance latency is the measured arrival plus that
midrange, and the skew bar is the planner's (the largest ``sink_skew``, or
arcs' span where a sink has none). Report reads ``WORK/plan.trimmed``
when trim has run, else ``WORK/plan``, and writes a ``trim`` record from
``WORK/trim.choice`` when that file exists.

The report forms its levels exactly as the structure and level length spread
bars count them (see Figures), so that you reach the judge's verdict from the
report alone. It builds each clock's tree from the plan's ``branch`` records,
whose routed lengths it measures along the wires. A node is shared when it is
the clock's root pin, drives two or more branches (pseudo-sinks and taps
included), or has a shared node below it. A branch from a shared node to a
load that is not a tap belongs to a shared level, whose index is the depth of
its load below the root pin, 1 for the root pin's own loads. Each cell of a
root stage is therefore a level of its own with one branch, and the branches
that the last shared level drives, which end at the first cells of the final
stages, form the deepest shared level. A spread is held to the 5% bar as
computed, not rounded, since the requirement asks the lengths of a level to
agree within 5%, and it is printed to hundredths of a percent only for you to
read: a level of 26.000 and 27.301 um spreads 5.0038%, reads 5.00 and is
``missed``. The planner's ``levels`` command forms these records, the same
code that forms the level figure of trim's choice and the shared levels of
the refit, and the report's process runs it on the routed lengths that it
measured. The
structure is met when every port's path passes the same number of shared
nodes and every shared level above the deepest has a single cell.

Every branch below the last shared level belongs to a final stage. These
branches are listed apart, in one ``final_level`` record for each level of
the plan that they belong to, and one ``final`` record for each port. Where
the last shared level drives repeaters, the repeater pieces belong to the
final stages, so their spread is shown but not held to the bar. A ``cut``
record names a branch of a tree or repeater level, shared or not, that was
routed shorter than planned by more than the pin allowance (see Planner
command line) and 2% of its planned length, because the router cut a detour
that its guides asked for (see Routing and length matching).

On arrangement two the last shared level of ``clk_func`` is its single
level-1 cell, which drives six branches to the first repeaters. The report of
the trimmed chip then reads as follows, and the judge gives the same levels,
structure and spread.

.. code-block:: text

   # Shared levels, root to last shared level, held to the spread bar
   # level: clock index cells branches shortest longest spread (um, percent)
   # structure: clock ports levels same_levels same_cells result
   # spread: clock widest result (percent)
   level clk_func 1 BUFx16f_ASAP7_75t_L 1 0.882 0.882 0.00
   level clk_func 2 BUFx8_ASAP7_75t_L 1 85.626 85.626 0.00
   level clk_func 3 BUFx4_ASAP7_75t_L 1 85.604 85.604 0.00
   level clk_func 4 BUFx4_ASAP7_75t_L 6 25.372 26.172 3.15
   structure clk_func 6 3 yes yes met
   spread clk_func 3.15 met
   #
   # Final stages, below the last shared level, not held to the spread bar
   # final_level: clock plan_level kind cells pieces shortest longest spread (um, percent)
   # cut: clock plan_level net driver load planned routed (um), a detour the router cut
   # final: clock port routed length from the last shared level (um)
   final_level clk_func 2 repeater BUFx4_ASAP7_75t_L 6 84.886 98.278 15.78
   final_level clk_func 3 repeater BUFx16f_ASAP7_75t_L 6 95.168 97.788 2.75
   final_level clk_func 4 final BUFx12f_ASAP7_75t_L,BUFx16f_ASAP7_75t_L,BUFx8_ASAP7_75t_L,port 18 0.090 23.342 -
   cut clk_func 2 sinope_clk_func_l1_0_b4_rep1_net sinope_clk_func_l1_0_b4_rep1 sinope_clk_func_l1_0_b4_rep2 98.162 84.886
   cut clk_func 2 sinope_clk_func_l1_0_b5_rep1_net sinope_clk_func_l1_0_b5_rep1 sinope_clk_func_l1_0_b5_rep2 97.912 94.222
   final clk_func u_fft0/clk 225.066

Taps lie in neither section. The report ends with a count that puts what
the verdict needs first:

.. code-block:: text

   # 52 branches measured, 0 of 8 shared levels over 5% spread, 0 of 2 structures missed,
   #   0 mode and corner skews over the bar, 0 paths left unbalanced,
   #   1 final-stage level over 5% and 2 cut detours, not held to the bar
