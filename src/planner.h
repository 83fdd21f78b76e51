// Trunk planner interface
#pragma once

#include <functional>
#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

namespace sinope {

struct Point {
  double x = 0;
  double y = 0;
};

struct Box {
  double x0 = 0, y0 = 0, x1 = 0, y1 = 0;
};

// Error with file and line, thrown by every reader
struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Delay or arrival pair at the slow and fast corner
struct Pair {
  double slow = 0;
  double fast = 0;
};

// Trunk problem

struct Obstacle {
  std::string kind;  // partition macro route_blockage place_blockage halo fixed_cell
  std::string name;
  Box box;
};

// Power or ground wire on a trunk layer, which the trunk keeps clear of
struct Strap {
  std::string layer;
  Box box;
};

struct Clock {
  std::string name, root_pin, root_net;
  Point root;
};

// Arrival and slew at a trunk root pin with no trunk cell on any root net
struct RootArrival {
  std::string clock, mode, corner;
  double arrival = 0, slew = 0;
};

// Arrival and slew at a clock's root pin with a probe load on the probed
// clock's root net alone
struct RootProbe {
  std::string clock, mode, corner, probed;
  double load = 0, arrival = 0, slew = 0;
};

// Latest arrival at a partition clock port that the chip's port paths allow
struct PortCeiling {
  std::string instance, pin, mode, corner;
  double arrival = 0;
  std::string chip_port;
};

// Latest instance latency from the configuration
struct LatencyCeiling {
  std::string mode, corner;
  double latency = 0;
};

struct Sink {
  std::string clock, instance, pin, master;
  Point pin_position;
  char side = 'N';  // N S E W, after orientation
  std::string orientation, layer;
};

struct SinkArc {
  std::string instance, pin, corner;
  double min_path = 0, max_path = 0, capacitance = 0;
  double internal_skew = -1;  // from a sink_skew record; negative when none

  // The partition's own skew where its owner gives it, else the arcs' span
  double skew() const { return internal_skew >= 0 ? internal_skew : max_path - min_path; }
};

struct Tap {
  std::string clock, instance, pin;
  Point position;
  double capacitance = 0;
  std::string reason;  // divider top_register
};

struct Problem {
  std::string design;
  Box die, core;
  double row_height = 0, site_width = 0;
  Point row_origin;
  double gcell = 0;
  std::vector<std::string> corners, modes;
  std::vector<Obstacle> obstacles;
  std::vector<Strap> straps;
  std::vector<Clock> clocks;
  std::vector<RootArrival> root_arrivals;
  std::vector<RootProbe> root_probes;
  std::vector<Sink> sinks;
  std::vector<SinkArc> sink_arcs;
  std::vector<Tap> taps;
  std::vector<std::string> dont_touch;
  std::vector<PortCeiling> port_ceilings;
  std::vector<LatencyCeiling> latency_ceilings;
};

Problem read_problem(const std::string& path);
void write_problem(const Problem& problem, const std::string& path);

// Stage table of one corner

struct WireRc {
  std::string layer;
  double resistance = 0, capacitance = 0;  // ohm and fF per um
  std::string source;                      // extracted layer_rc
};

struct CellInfo {
  std::string master;
  double input_capacitance = 0, area = 0, width = 0, height = 0, max_capacitance = 0;
  // pin centres from the lower left, as drawn; negative when the table has
  // none, and the cell's centre stands in
  Point input_pin{-1, -1}, output_pin{-1, -1};
};

struct StageEntry {
  std::string driver;
  double input_slew = 0;
  int fanout = 1;
  double length = 0, load = 0, delay = 0, output_slew = 0;
};

struct StageTable {
  std::string corner;
  std::vector<WireRc> wires;
  std::vector<CellInfo> cells;
  std::vector<StageEntry> stages;

  // Delay and output slew of a stage, interpolated linearly in length, load
  // and input slew for the given driver and fanout; empty outside the table
  std::optional<std::pair<double, double>> lookup(const std::string& driver, int fanout,
                                                   double length, double load,
                                                   double input_slew) const;
};

StageTable read_stage_table(const std::string& path);
void write_stage_table(const StageTable& table, const std::string& path);

// Levels

struct LevelPlan {
  std::vector<int> fanouts;  // from the root down, product >= sinks
  int pseudo_sinks = 0;      // product minus sinks
};

// Every candidate product with each factor at most max_fanout, in the
// planner's order of preference: fewest levels, then fewest pseudo-sinks
std::vector<LevelPlan> level_candidates(int sinks, int max_fanout);
LevelPlan plan_levels(int sinks, int max_fanout);

// Clustering

// Radius of a cluster: largest distance from any member to the member that
// minimizes that largest distance
double cluster_radius(const std::vector<int>& members,
                      const std::function<double(int, int)>& distance);

// Splits nodes 0..count-1 into clusters of exactly `size` members (count must
// be a multiple of size), minimizing the largest cluster radius: exhaustive
// for twelve nodes or fewer, greedy matching from four quadrant starts above
std::vector<std::vector<int>> cluster_nodes(const std::vector<Point>& nodes, int size,
                                            const std::function<double(int, int)>& distance);

// Orientation (DEF names: N S E W FN FS FE FW)

// Position of a point given in the master's frame (origin at its lower left,
// width by height before rotation), once the instance has that orientation
// and its placed bounding box has its lower left at the origin
Point orient_point(const std::string& orientation, Point point, double width, double height);

// Side (N S E W) that a master's side faces after orientation
char orient_side(const std::string& orientation, char side);

// Channel graph

struct Gcell {
  int column = 0, row = 0;
  bool operator<(const Gcell& other) const {
    return row != other.row ? row < other.row : column < other.column;
  }
  bool operator==(const Gcell& other) const { return row == other.row && column == other.column; }
};

class ChannelGraph {
 public:
  ChannelGraph(const Box& die, double gcell, const std::vector<Obstacle>& obstacles);

  int columns() const;
  int rows() const;
  double pitch() const;
  bool is_free(Gcell cell) const;
  Gcell gcell_at(Point point) const;
  Point centre(Gcell cell) const;

  // Gcell half a gcell outside a pin on a partition's side; empty if blocked
  std::optional<Gcell> access_gcell(Point pin, char side) const;

  // Shortest path by A*, avoiding the keep-out set; empty if unreachable.
  // With `runs` (row-major, bit 1 where another wire runs east-west, bit 2
  // north-south) a step alongside such a run, in its gcell or the next one
  // across, costs a share of a step more
  // A penalized gcell costs `penalty_cost` thousandths of a step
  std::optional<std::vector<Gcell>> route(Gcell from, Gcell to, const std::vector<Gcell>& keep_out = {},
                                          const std::vector<unsigned char>* runs = nullptr,
                                          long penalty_cost = 10) const;

  // Length in um of a gcell path (steps times pitch)
  double length(const std::vector<Gcell>& path) const;

  // Gcells that routes avoid among paths of equal length (one flag a gcell,
  // row-major); routes stay shortest
  void set_penalty(const std::vector<char>& cells);
  bool penalized(Gcell cell) const;

  // Copy without the penalized gcells
  ChannelGraph without_penalized() const;

 private:
  static long long half_nm(double value);
  bool inside_union(Gcell cell, const std::vector<Box>& boxes) const;

  Box die_;
  double pitch_;
  int columns_, rows_;
  std::vector<char> free_;
  std::vector<char> penalty_;
};

// Straight runs of other wires and straps, one entry a gcell, row-major,
// bit 1 east-west and bit 2 north-south
using RunMap = std::vector<unsigned char>;

// Lengthens a path to exactly target_steps steps by detours in free gcells
// after index `split` (the point where the branch leaves its siblings), with
// every new gcell at least one gcell away from the keep-out set and from the
// path's other legs; empty if that cannot be done. With `runs` the loops of
// fewest charged steps per added step go first
std::optional<std::vector<Gcell>> lengthen(const ChannelGraph& graph,
                                           const std::vector<Gcell>& path, int target_steps,
                                           size_t split, const std::vector<Gcell>& keep_out,
                                           const RunMap* runs = nullptr);

// Two-corner fit

// Stage delays a stage can add: every pair (slow, fast) with
// low_ratio * slow <= fast <= high_ratio * slow and slow >= 0
struct Cone {
  double low_ratio = 0.5;
  double high_ratio = 0.9;
  bool contains(Pair delta, double tolerance = 1e-9) const;
};

// Least target (smallest slow + fast) such that target - arrival lies in the
// cone for every arrival
Pair least_target(const std::vector<Pair>& arrivals, const Cone& cone);

// Change list

struct Change {
  std::string keyword;              // add_inst move_inst swap_master remove_inst add_net
                                    // remove_net connect disconnect set_ndr add_guide remove_guides
  std::vector<std::string> fields;  // as written, in the order the specification gives
  int line = 0;
};

std::vector<Change> read_changes(const std::string& path);
void write_changes(const std::vector<Change>& changes, const std::string& design,
                   const std::string& path);

// Change list with its design record
struct ChangeList {
  std::string design;
  std::vector<Change> changes;
};

ChangeList read_change_list(const std::string& path);

// Plan

struct PlanTarget {
  std::string mode, corner;
  double latency = 0;
};

struct PlanLevel {
  std::string clock;
  int index = 0;
  std::string kind;  // root tree repeater final
  std::string cell;
  double length = 0;
  int fanout = 1;
};

// Position is the lower left of the placed cell, as in add_inst
struct PlanNode {
  std::string clock, name;
  int level = 0;
  std::string cell;
  Point position;
  std::string orientation, parent;  // parent "-" when driven by the root pin
};

// Driver "-" is the root pin; load is a node name or instance/pin
struct PlanBranch {
  std::string clock;
  int level = 0;
  std::string net, driver, load;
  double length = 0;
};

struct PlanSegment {
  std::string net, layer;
  Point from, to;
};

struct Prediction {
  std::string instance, pin, mode, corner;
  double arrival = 0, slew = 0, latency = 0;
};

struct UnbalancedPath {
  std::string clock, port, reason, detail;  // port as instance/pin
};

struct PlanCeiling {
  std::string mode, corner;
  double latency = 0;
  std::string setter;  // instance/pin or config
  bool met = true;
};

struct Plan {
  std::vector<PlanTarget> targets;
  std::vector<PlanLevel> levels;
  std::vector<PlanNode> nodes;
  std::vector<PlanBranch> branches;
  std::vector<PlanSegment> segments;
  std::vector<Prediction> predictions;
  std::vector<UnbalancedPath> unbalanced;
  std::vector<PlanCeiling> ceilings;
};

Plan read_plan(const std::string& path);
void write_plan(const Plan& plan, const std::string& path);

// Measurements

struct Measure {
  std::string instance, pin, mode, corner;
  double arrival = 0, slew = 0;
};

struct RoutedBranch {
  std::string net, driver, load;  // driver and load as instance/pin
  double length = 0;
};

// Slew and capacitance violations on the plan's branch nets
struct LimitCount {
  std::string mode, corner;
  int slew = 0, capacitance = 0;
};

struct Measurements {
  std::vector<Measure> measures;
  std::vector<RoutedBranch> routed;
  std::vector<LimitCount> limits;
  std::vector<PortCeiling> port_ceilings;
};

Measurements read_measurements(const std::string& path);
void write_measurements(const Measurements& measurements, const std::string& path);

// Planner

struct PlanOptions {
  std::string prefix = "sinope_";
  std::string ndr;               // empty: prefix + "trunk"
  double slew_limit = 60;        // ps
  std::string input_pin = "A";   // trunk cell pins
  std::string output_pin = "Y";
  std::function<void(const std::string&)> progress;
};

struct PlanResult {
  Plan plan;
  std::vector<Change> changes;
};

// Plans every clock of the problem; stage tables in the problem's corner order
PlanResult plan_trunk(const Problem& problem, const std::vector<StageTable>& tables,
                      const PlanOptions& options);

// Refits the root and final stages of an existing plan to measurements; the
// changes are the delta against the existing plan
PlanResult refit_trunk(const Problem& problem, const std::vector<StageTable>& tables,
                       const Plan& plan, const Measurements& measurements,
                       const PlanOptions& options);

// Structural audit of a plan: equal levels and cells on every path, equal
// planned lengths per level, separation of the branches of each net; one
// line per fault, empty when the plan passes
std::vector<std::string> audit_plan(const Problem& problem, const std::vector<StageTable>& tables,
                                    const Plan& plan);

// Shared levels, as the structure and level length spread bars count them

const double pin_jog_allowance = 0.70;  // um, largest plain jog measured on a routed shared level

// Index of the shared level of each branch of the plan, 0 for a branch below
// the last shared level or to a tap
std::vector<int> shared_level_indices(const Problem& problem, const Plan& plan);

struct LevelReport {
  std::vector<std::string> records;  // report records, in order
  int shared_levels = 0, wide_levels = 0, structures = 0, missed_structures = 0;
  int wide_final_levels = 0, cuts = 0;
  double widest = 0;  // percent, unrounded; infinity when a shortest branch has no length
  std::string widest_clock;
  int widest_index = 0;
};

// The report's level records from the plan and the routed lengths
LevelReport level_report(const Problem& problem, const Plan& plan, const std::vector<RoutedBranch>& routed,
                         const std::string& input_pin = "A");

// Trim's choice between the routed and the rerouted database

struct ChoiceFigures {
  std::string database;        // routed refit
  double skew = 0;             // share of the bar
  std::string skew_mode, skew_corner;
  double level = 0;            // percent
  std::string level_clock;
  int level_index = 0;
  int violations = 0;
  int bars() const;
};

// Skew figure of latencies per port, mode and corner, over every port of
// every clock together, against each corner's skew bar
double skew_figure(const Problem& problem, const Plan& plan,
                   const std::map<std::string, double>& latency_by_port_mode_corner, std::string* mode = nullptr,
                   std::string* corner = nullptr);

ChoiceFigures choice_figures(const Problem& problem, const Plan& plan, const Measurements& measurements,
                             const std::string& database);

// Ports, modes and corners whose excess over the latest arrival grew by more
// than 0.1 ps from the routed to the rerouted chip
int grown_ceiling_excess(const Measurements& routed, const Measurements& rerouted);

struct Choice {
  std::string kept;    // routed refit
  std::string reason;  // bars skew level violations tie no_reroute reroute_failed
};

Choice choose(const ChoiceFigures& routed, const ChoiceFigures* rerouted, const std::string& no_refit_reason = "");

// Synthetic problems

struct SynthOptions {
  int instances = 8;
  unsigned seed = 1;
  int blockages = 2;
  bool mirror = false;
  bool top_register = false;
};

// Problem of partitions in an irregular grid with channels, blockages and,
// on request, mirrored copies, with one stage table per corner; the same
// options always give the same problem
std::pair<Problem, std::vector<StageTable>> synthesize(const SynthOptions& options);

}  // namespace sinope
