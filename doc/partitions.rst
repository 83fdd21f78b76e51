Partition hardening
===================

The test chip is built from two partitions, the FFT engine (``fft_part``)
and the FEC decoder (``fec_part``). Each is hardened on its own through the
stock ORFS flow for ASAP7, with its own clock tree, and the top level sees it
only through its abstract: a LEF and one Liberty view per corner, whose clock
port carries the partition's insertion delay. The CI-size versions
(``fft_small`` and ``fec_small``) go through the same flow and constraints,
at a lower utilization and a relaxed clock period so that CI stays short
(see CI-size settings below).

Running the flow
----------------

The flow is a fragment of the top Makefile. From the repository's root::

    make partitions-small          # fft_small and fec_small
    make partitions                # fft_part and fec_part
    make partition-fec_small       # one design

Each design runs through synthesis, floorplan, placement, clock tree,
routing and the final stage of ORFS, then the abstracts, the abstract check,
a timing report and the static IR drop check. Every step is wrapped in ``scripts/stage``, so it runs
again only when the content of its inputs changes, and a change to a late
stage's settings reruns that stage and those after it. ORFS keeps every
stage's database under ``build/part/<design>/results``, with logs and reports
beside it. Each ORFS run takes ``PARTITION_CORES`` threads (4 by default, 7 for
``fft_small`` and ``fec_small``, set by ``PARTITION_CORES_<design>``), so
``make -j2 partitions`` builds both full-size designs on 8 cores. ORFS itself
runs one job at a time under ``-j``. The thread count is part of every
stage's command, so a different count runs the stages again.

The results that other parts of the project read are copied to
``build/part/<design>/export/``:

.. list-table:: Exported results
   :header-rows: 1

   * - File
     - Contents
   * - ``<design>.lef``
     - Abstract from ``write_abstract_lef``, supply pins on M7
   * - ``<design>.ss.lib``, ``<design>.ff.lib``
     - Timing views at the slow and fast corner, each written with that
       corner alone loaded
   * - ``<design>.v``
     - Final netlist
   * - ``<design>.spef``
     - Parasitics extracted from the final routed database
   * - ``<design>.odb``, ``<design>.gds``
     - Final database and layout
   * - ``<design>.sdc``
     - Constraints as the flow wrote them after routing, which the views
       were written from
   * - ``skew.txt``
     - Clock arrival at the register and SRAM clock pins, per corner

``build/part/<design>/timing.ss.txt`` and ``timing.ff.txt`` hold the routed
timing of each corner, from a fresh ``sta`` session with that corner alone.

``build/part/<design>/ir.txt`` holds the static IR drop at the slow corner,
from ``flow/partition/ir.tcl`` on the exported database, SPEF and SDC. It
gives the partition's total power, the worst drop on VDD and on VSS from the
M7 supply pins in mV and in percent of the supply, the share and a
``verdict`` line. The stage fails when either drop is over the share
(``PARTITION_IR_SHARE``, 4% of the supply, see the specification), and
when a file cannot be read, a net has no M7 pin or the analysis reports no
drop. The top's check reads the power from this file. The stage is the last
of a design and no earlier stage reads it, so a partition hardened before it
existed runs this stage alone.

``make partition-drop`` hardens ``fec_part`` again for a netlist drop, in
``build/part-drop/fec_part`` with stamps of its own. It runs the same flow
with the same settings, except that the clock tree stage's hook
(``flow/partition/drop_cts.tcl``) first puts two ``BUFx4_ASAP7_75t_R`` between
the ``clk`` port and the tree, next to the port, so that every register and
SRAM sees the clock later by the same delay. The outline and pins stay as
they were, which the trunk's drop run checks on the LEF.

Settings
--------

One configuration, ``flow/partition/config.mk``, serves all four designs and
takes the design from ``PARTITION``. The settings of each stage are in a file
of their own, and a setting goes into the file of the first stage that reads
it. The table gives the settings that differ from the platform's defaults.

.. list-table:: Flow settings
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - All
     - ``CORNERS = ss ff`` with ``SS_LIB_FILES`` and ``FF_LIB_FILES``, the
       SRAM views in both
     - The flow then times and repairs both corners. The SRAMs have only one
       view, which serves both corners.
   * - Synthesis
     - ``CORNER = WC``
     - The platform maps at the fast corner by default.
   * - Synthesis
     - ``ASAP7_USE_VT = LVT RVT SLVT``
     - The first flavour gives the flip-flops and clock buffers, so the tree
       is LVT. SLVT is there for the critical paths.
   * - Synthesis
     - ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``
     - Adders are mapped by ABC with the cell library instead of the stock
       full-adder map, and Yosys skips its own generic ABC pass ahead of
       that mapping. The stock recipe leaves ASAP7 arithmetic slow.
   * - Floorplan
     - ``CORE_UTILIZATION = 65``, ``CORE_ASPECT_RATIO = 1``
     - ``fft_small`` takes an aspect ratio of 1.5, because its 42 um tall
       SRAM does not fit a square core. Its 55% in ``floorplan.mk`` is
       overridden by the CI-size settings.
   * - Floorplan
     - ``MACRO_PLACEMENT_TCL``, ``macros.tcl``
     - SRAMs are placed by script (see below). The automatic placer failed
       on the small cores.
   * - Floorplan
     - ``MAX_ROUTING_LAYER = M7``
     - M8 and M9 belong to the top level.
   * - Floorplan
     - ``IO_CONSTRAINTS``, ``PDN_TCL``
     - Pin placement and power grid (see below).
   * - Placement
     - ``PLACE_DENSITY_LB_ADDON = 0.10``
     - The platform's density of 0.60 lies below 65% utilization.
   * - Clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1`` and ``POST_CTS_TCL``
     - The port budgets count from the registers' mean clock arrival, which
       exists only once the tree is built. The hook reads the SDC again with
       the tree in place and then repairs setup and hold.
   * - Clock tree
     - ``HOLD_SLACK_MARGIN = 10`` (ps)
     - Hold inside a partition reads a few ps worse in flat timing of the
       chip than in the partition alone.

CI-size settings
~~~~~~~~~~~~~~~~

``fft_small`` and ``fec_small`` feed only the reduced chip, which CI builds
from RTL in every run, so they are hardened for speed rather than density.
``flow/partition/partition.mk`` gives them these settings on the ORFS
command line:

.. list-table:: CI-size settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ASAP7_USE_VT``
     - ``LVT``
     - Every flow step starts by reading Liberty at both corners, and LVT
       alone takes two thirds off that.
   * - ``NUM_CORES``
     - 7
     - The two run side by side on one machine.
   * - ``CORE_UTILIZATION``
     - 40
     - At 55% and 65% detailed routing took five iterations and 16 to 20
       CPU minutes a partition. At 40% it takes three.
   * - ``SDC_FILE``
     - ``fft_small.sdc``, ``fec_small.sdc``
     - A period of 2000 ps for both, which they meet with several hundred ps
       to spare, so repair adds few cells.

``fft_small.sdc`` and ``fec_small.sdc`` set ``clk_period`` and
``chip_period`` and then read ``fft.sdc`` or ``fec.sdc`` with those two lines
replaced, so the constraints themselves stay shared. They fail if the shared
SDC no longer sets both periods on a line of its own.

Note that these settings never go into ``config.mk``, the stage files or the
shared SDCs. Those files are inputs of every full-size stage, so an edit
there, even inside an ``ifeq`` on the small designs, would change the stamps
of ``fft_part`` and ``fec_part`` and harden them again. A setting on the
command line is part of the small designs' stage commands alone, so a
change to one reruns both small designs from synthesis.

Floorplan
---------

The SRAMs stand in columns along the top edge of the core, tallest first,
centred, with the SRAM pins facing left into an 8 um channel. Rows within
2 um of an SRAM are cut, so each channel keeps a 4 um strip of rows for the
hold buffers that every SRAM input needs. Two SRAMs of half height share a
column.

.. list-table:: Pin placement
   :header-rows: 1

   * - Pins
     - FFT edge
     - FEC edge
     - Layer
   * - ``clk``
     - Middle of the bottom edge
     - Middle of the bottom edge
     - M5
   * - ``rst_n``
     - Bottom
     - Bottom
     - M5
   * - Link (``lnk_*``)
     - Right
     - Left
     - M4
   * - ``in_*``
     - Left
     -
     - M4
   * - ``out_*``
     -
     - Right
     - M4

The link pins face the other partition. Both partitions place them in the
same order, upward from ``lnk_valid`` through ``lnk_sof`` and
``lnk_data[0]`` to ``lnk_data[63]``, ``lnk_ready`` and ``lnk_phase``,
within 10 um of the middle of the edge, so that the wires between facing
instances run straight across the channel. An instance mirrored about the Y
axis keeps its clock pin in the middle of the bottom edge.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - Horizontal, on the rails
     - 0.018
     - 0.54
     - 0
   * - M5
     - Vertical
     - 0.12
     - 2.7
     - 0.3
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - Vertical
     - 0.544
     - 5.4
     - 2.0

The M7 straps are the partition's ``VDD`` and ``VSS`` pins in the LEF, and
the top level lands its M8 straps on them. The M6 to M7 vias use a cut pitch
of 0.08 um, because pdngen's default pitch breaks the V6 spacing rule of the
ASAP7 deck. The SRAM supply pins run along M4 and are reached from the M5
straps.

The M5 and M7 pitches are half those of the platform's grid. With the
platform's pitches the routed ``fft_part`` drops 6.32% of the supply on VDD
in its IR check, over the partition's 4% share. With half the pitches it
drops 3.56% on VDD and 3.46% on VSS (runs/ir-drop.md).

Constraints
-----------

The constraints are in ps and fF, in ``flow/partition/fft.sdc`` and
``flow/partition/fec.sdc``, which the CI-size designs read at their own
periods. Each SDC has one clock on port ``clk``, with an
input transition of 20 ps and no driving cell, because
``write_timing_model`` would add a driving cell's delay to every arc of the
abstract. Data inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs
carry 10 fF.

Port delays count from the registers' mean clock arrival, through
``at_mean_arrival`` of signoff's ``sdc.tcl``. Before the tree this is the
clock edge at the port. After the tree every delay carries a reference pin,
the register whose clock arrival is nearest the mean, so a port budget
covers the path between the pin and the register and never the partition's
own insertion delay, which the top-level trunk balances.

Link budget
~~~~~~~~~~~

A link path runs from a register in one partition, across a channel, to a
register in the other. At the top level it gets one period of the chip
clock, ``T``, in both directions: the FFT may launch at any ``clk`` edge and
the FEC captures at the next ``clk_div2`` edge, and an FEC launch is
captured by the FFT one ``clk`` period later. The period is shared out as
follows, with ``P`` the partition's own clock period.

.. list-table:: Link setup budget, T = 1500 ps
   :header-rows: 1

   * - Part of the path
     - Share
     - ps
     - In the SDC
   * - Sending partition, register clock pin to its pin
     - 30%
     - 450
     - ``set_output_delay -max`` of ``P - 450``
   * - Receiving partition, pin to register, setup included
     - 30%
     - 450
     - ``set_input_delay -max`` of ``P - 450``
   * - Channel at the top level, skew between the two instances and margin
     - 40%
     - 600
     -

The FFT's ``lnk_phase`` input decides the common edge and enables all 66
link output registers, about 430 ps at the slow corner, which just fits its
450 ps share. A link output takes about 150 ps, so the sending share has
about 300 ps to spare. A 600 ps channel share carries a repeated M4 or M5
wire of well over 200 um with the skew bar to spare.

For hold, which is checked at the common edge, every link output must hold
its data at least 15 ps past its registers' clock
(``set_output_delay -min -15``) and every link input assumes that its data
may change right at the clock (``set_input_delay -min 0``). The receiving
instance may therefore see its clock up to 15 ps, plus the channel's own
delay, later than the sending instance.

The sample port of the FFT and the decoded output of the FEC take the same
budgets as the link, because the chip's environment of those ports is not
specified. ``rst_n`` is asynchronous and feeds the first stage of the reset
synchronizer, so it has no hold check and its path is bounded by
``set_max_delay -ignore_clock_latency`` at the input share, 450 ps.

Clock period
------------

The periods were taken from placement runs of the full-size designs at the
slow corner, with ideal clocks and the flow's own repair, and then confirmed
after routing.

.. list-table:: Periods
   :header-rows: 1

   * - Partition
     - Worst slack after placement
     - Worst slack after routing
     - Period ``P`` (ps)
   * - ``fft_part``
     - -4 ps (-19 ps on the ``in_valid`` input)
     - +20 ps, on the ``lnk_phase`` input
     - 1500
   * - ``fec_part``
     - +21 ps
     - +18 ps, register to register
     - 1000

Both routed designs therefore run within 2% of the period they close at.
The FFT's limit is its ``lnk_phase`` input under the 30% share. Its
register-to-register paths had 281 ps of slack and alone would allow about
1220 ps.

The chip clock period is ``T = max(P_fft, P_fec / 2) = 1500 ps``, so the FFT
sets it and ``clk_div2`` runs at 3000 ps, three times the FEC's own limit.
Both SDCs carry ``T`` as ``chip_period``, and a change of either partition's
period must update both. The CI-size designs are hardened at 2000 ps each,
so the reduced chip's ``T`` is 2000 ps and its ``clk_div2`` 4000 ps, in
``constraints/chip_small.*.sdc`` and ``signoff/chip_small.json``. The
constraints check of the reduced chip fails unless its ``T`` is
``max(P_fft, P_fec / 2)``, each small SDC's ``chip_period`` is ``T``, and each
exported view was hardened at the ``clk_period`` and utilization that the
flow gives. The routed results
are in the run record.

Abstracts
---------

Each timing view is written by ORFS's ``generate_abstract`` step in a
session of its own (``CORNERS=ss``, then ``CORNERS=ff``), from the final
database, its extracted SPEF and the final SDC, with the clock propagated.
With both corners loaded, the fast view would carry the slow corner's
delays. ``write_timing_model`` gives the clock port ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs with scalar rise and fall values, the
earliest and latest clock arrival at the partition's registers and SRAMs.
The LEF comes from ``write_abstract_lef -bloat_occupied_layers``, whose
obstruction on each layer ends at the shapes it finds, about 1 um short of
the top edge. ``flow/partition/full_obstruction.py`` widens every layer's
obstruction to the whole outline, because the placed start of a top keeps
the abstract it was placed with. A partition hardened again after a netlist
drop, whose wires reach into that strip, then still fits the start.

Abstract check
~~~~~~~~~~~~~~

``tests/check_abstract.sh DESIGN EXPORT_DIR`` checks the views against the
partition's own routed timing. For each corner it starts a fresh ``sta``
process that reads the final netlist, the corner's cell and SRAM Liberty,
the exported SDC and the SPEF, propagates the clock, and measures the
earliest and latest arrival of both clock edges at every register and SRAM
clock pin. Each of the four arcs must match its measurement within 1 ps.
The arcs come from the same timer and inputs, so a larger difference means a
stale view, a view written with another corner loaded or a driving cell on
the clock port. The check fails on a missing input, an unreadable or
mismatched SPEF, a loaded net without parasitics, an empty pin set, an SRAM
missing from the pin set, a missing arc or a difference above 1 ps, and
writes ``skew.txt`` only when both corners pass.

.. list-table:: Columns of skew.txt (ps)
   :header-rows: 1

   * - Column
     - Meaning
   * - ``min``, ``max``
     - Earliest early and latest late rising clock arrival over the pins,
       the values of the abstract's rise arcs
   * - ``skew``
     - ``max - min``, the partition's internal skew
   * - ``midrange``
     - ``(min + max) / 2``, the partition's latency for the trunk
   * - ``pins``
     - Number of register and SRAM clock pins

``make partition-bad-inputs-<design>`` runs
``tests/check_abstract_bad_inputs.sh``, which damages copies of a good
export (a shifted arc, the slow view in place of the fast one, a missing
arc, a truncated or stale SPEF, an empty SDC, a netlist without registers)
and fails unless the check rejects every copy with the expected message.
