// Planner internals
#pragma once

#include <limits>
#include <map>
#include <optional>
#include <set>
#include <string>
#include <vector>

#include "planner.h"
#include "routing.h"
#include "sites.h"
#include "stage_grid.h"
#include "trunk.h"

namespace sinope {

// Choices of a final stage beyond its first cell. With a tail, the last
// cell sits near the port and the chosen wire runs to it, so that the port's
// slew hardly depends on the wire
struct FinalOption {
  std::vector<std::string> cells;  // second and third cell
  int wire_steps = 0;              // gcell steps of the chosen wire
  bool tail = false;
  int middle_steps = -1;           // steps from the leaf to a second cell placed apart, -1 when it sits with the leaf
  bool operator==(const FinalOption& other) const {
    return cells == other.cells && wire_steps == other.wire_steps && tail == other.tail &&
           middle_steps == other.middle_steps;
  }
};

// Cell and repeaters of one level
struct LevelDesign {
  std::string cell;
  int repeaters = -1;
  std::vector<double> fractions;  // of the branch length, one a repeater
  bool fits = true;
  double head_reach = 0;   // longest first piece, driven at the level's fan-out (um)
  double piece_reach = 0;  // longest piece behind a repeater (um)
};

// Balanced port and its final stage
struct PortPlan {
  const Sink* sink = nullptr;
  std::string name;     // instance/pin
  int number = 0;       // index among the problem's sinks
  Gcell access;
  std::string leaf;     // first final cell
  Gcell leaf_gcell;
  int min_steps = 0;    // shortest wire from the leaf gcell to the access gcell
  int max_steps = 1 << 30;
  FinalOption option;
  std::optional<FinalOption> present;  // stage in the plan being refitted
  std::vector<double> arrival, slew;  // at the leaf input, per scenario
  std::vector<double> error;          // measured minus predicted latency, per scenario
  std::vector<double> built_arrival, built_slew;  // at the leaf input through the refitted plan's root stage
  // tail cell site near the port
  std::optional<Gcell> tail_gcell;
  std::optional<Point> tail_reserved;  // lower left held for the tail
  int tail_min = 0, tail_max = 0;      // wire steps from the leaf gcell to the tail gcell
  double tail_wire = 0;                // tail pin to port pin
  std::optional<Gcell> middle_gcell;   // second cell placed apart from the leaf
  std::optional<Point> middle_reserved;
  int middle_in = 0, middle_out = 0;   // shortest steps from the leaf and to the tail
  int middle_in_max = 1 << 30, middle_out_max = 1 << 30;  // longest that detours give
  std::set<size_t> refused;            // options that could not be built
  std::vector<PlanNode> present_nodes;      // cells after the leaf in the plan being refitted
  std::vector<PlanBranch> present_branches;  // and the stage's branches
};

// One clock's trunk
struct ClockPlan {
  const Clock* clock = nullptr;
  Gcell root_gcell;
  std::vector<PortPlan> ports;
  std::string top;                      // node that the root stage drives
  int final_level = 1;
  std::vector<std::string> root_cells;  // masters of the root stage ahead of its route
  bool built = false;
  // root stage geometry
  Point start;               // pin of the first root cell
  Gcell start_gcell;
  double root_wire = 0;      // root pin to the first root cell
  double route = 0;          // last root cell to the top node
  int extra = 0;              // detour steps added to the route
  int max_extra = 256;        // longest detour the route has room for
  int min_extra = 0;          // least detour, the clean route's excess over the shortest path
  std::map<int, LevelDesign> routes;  // repeaters of the route by detour steps
};

// Final stage candidates of one port with their latency per scenario
struct OptionTable {
  std::vector<FinalOption> options;
  std::vector<std::vector<double>> latency, slew;
  std::vector<char> steady;  // port slew near the ports' typical tail stage
  size_t minimal = 0;        // least slow latency among the steady options
};

// Root stage of one clock as fitted
struct RootFit {
  std::vector<std::string> cells;
  int extra = 0;
  double score = 0, present_score = 0;
  std::vector<double> shift;          // arrival change against the least root stage
  std::vector<double> present_shift;  // the same for the root stage in the plan
};

// Final stages chosen together with their slew window (empty without one)
struct WindowFit {
  std::vector<size_t> picks;
  std::vector<double> low, high, target;
  double spread = std::numeric_limits<double>::infinity();
};

class Planner {
 public:
  Planner(const Problem& problem, const std::vector<StageTable>& tables, const PlanOptions& options);

  PlanResult plan();
  PlanResult refit(const Plan& old_plan, const Measurements& measurements);

 private:
  // building blocks
  void say(const std::string& text) const;
  const CellInfo& cell_info(const std::string& master) const;
  Point pin_of(const PlanNode& node) const;
  Point pin_of(const std::string& node) const;
  // Centre of a node's input or output pin as placed; a port's own pin for a
  // load that is no node
  Point terminal(const PlanNode& node, bool output) const;
  Point driver_pin(const std::string& node) const;
  Gcell pin_gcell(Point pin) const;  // free gcell of a pin, or the nearest
  Point load_pin(const std::string& node) const;
  std::optional<Point> place(const std::string& master, Gcell gcell);
  std::optional<Point> place_near(const std::string& master, Point centre, double radius);
  void add_node(const std::string& clock, const std::string& name, int level, const std::string& master,
                Point lower_left, const std::string& parent);
  void add_branch(const std::string& clock, int level, const std::string& net, const std::string& driver,
                  const std::string& load, Point from, Point to, const std::vector<Gcell>& path);
  double stub(Point pin, Gcell gcell) const;
  double planned(Point from, Point to, const std::vector<Gcell>& path) const;
  void unbalanced(const std::string& clock, const std::string& port, const std::string& reason,
                  const std::string& detail);
  std::optional<Gcell> nearest_free(Gcell gcell) const;
  const std::vector<unsigned char>& trunk_runs(bool finals) const;
  std::optional<std::vector<Gcell>> clear_route(Gcell from, Gcell to, int most, bool finals = true, int over = 0) const;
  int wire_room(Gcell from, Gcell to, const std::vector<Gcell>& pins, int most) const;
  std::vector<Gcell> footprint_at(Point site) const;
  Box gcell_box(Gcell gcell) const;
  bool has_site(const std::string& master, Gcell gcell) const;
  std::vector<std::pair<double, Point>> stub_sites(const std::string& master, Gcell gcell) const;
  std::optional<std::vector<Gcell>> reroute_cut(const std::vector<Gcell>& path, size_t from, size_t cut,
                                                const NetPaths* siblings, const std::string& master,
                                                const std::vector<Gcell>* clear_of = nullptr) const;
  void settle(const std::string& clock, size_t first_branch, int final_level);
  std::vector<int> leaving(size_t branch) const;
  double wire_length(Point from, Point to, const std::vector<Gcell>& path, const std::vector<int>& leaving) const;
  void refresh_lengths(size_t first);
  std::string name(const std::string& clock, const std::string& role) const;
  PlanNode* node(const std::string& name);
  std::vector<Gcell> footprint(const std::string& name) const;

  // planning steps
  void classify(ClockPlan& clock);
  int max_fanout(const ClockPlan& clock) const;
  bool place_leaves(ClockPlan& clock);
  bool build_tree(ClockPlan& clock);
  double reach(const std::string& cell, int fanout, const std::string& load_master, double slew_bound) const;
  LevelDesign level_cell(int fanout, double length, const std::string& load_master, double slew_bound = 0,
                         bool fewest = false) const;
  bool build_root(ClockPlan& clock);
  bool build_final(ClockPlan& clock, PortPlan& port);
  void root_geometry(ClockPlan& clock);
  void least_targets(std::vector<ClockPlan>& clocks, bool talk = true);
  void fit_roots(std::vector<ClockPlan>& clocks, bool refitting);
  void fit_finals(std::vector<ClockPlan>& clocks, bool refitting);
  OptionTable option_table(const PortPlan& port, bool splits = true) const;
  int longest_wire(const PortPlan& port) const;
  size_t choose(const PortPlan& port, const OptionTable& table, bool refitting) const;
  void build_all(std::vector<ClockPlan>& clocks, bool refitting);
  void build_once(std::vector<ClockPlan>& clocks, bool refitting);
  void exact_leaf_timing(ClockPlan& clock, const std::set<std::string>& staged) const;
  void finish(std::vector<ClockPlan>& clocks);
  void rollback(size_t nodes, size_t branches, size_t levels);
  void drop(const std::set<std::string>& nodes);
  void predict(const std::vector<ClockPlan>& clocks);
  void clear_pin_legs();
  void write_segments();

  // timing pieces
  std::vector<double> chain_timing(const std::vector<PathStage>& stages, std::vector<double> arrival,
                                   std::vector<double>& slew, bool& outside, double* steepest = nullptr) const;
  std::vector<PathStage> root_stages(ClockPlan& clock, const std::vector<std::string>& root_cells, int extra) const;
  const LevelDesign& route_design(ClockPlan& clock, int extra) const;
  std::vector<double> start_arrival(const ClockPlan& clock, const std::string& first_cell,
                                    std::vector<double>& slew, const std::vector<RootLoads>* loads = nullptr) const;
  // Loads on every root net per corner with the given first root cells
  std::vector<RootLoads> planned_loads(const std::vector<ClockPlan>& clocks,
                                       const std::vector<std::string>& first) const;
  std::vector<PathStage> tree_stages(const std::string& leaf) const;
  std::vector<PathStage> final_stages(const PortPlan& port, const FinalOption& option) const;
  std::vector<FinalOption> final_options(const PortPlan& port, bool splits = true) const;
  void place_tail(PortPlan& port);
  void release_tail(PortPlan& port);
  void place_middle(PortPlan& port);
  std::optional<Point> place_final(const std::string& master, Gcell gcell);
  void window_widths();
  void mark_steady(std::vector<ClockPlan>& clocks, int set);
  RootFit fit_root(ClockPlan& clock, const std::vector<std::string>& present_cells, int present_extra,
                   const std::vector<RootLoads>& baseline);
  WindowFit fit_windowed(const std::vector<PortPlan*>& ports, const std::vector<double>& start) const;
  std::vector<size_t> fit_window(const std::vector<PortPlan*>& ports, const std::vector<double>& target,
                                 double scale, std::vector<double>& low, std::vector<double>& high) const;
  bool in_window(const OptionTable& table, size_t option) const;
  int planned_steps(const std::string& net) const;
  void leaf_timing(ClockPlan& clock, const std::vector<std::string>& root_cells, int extra) const;

  const Problem& problem_;
  PlanOptions options_;
  std::vector<StageModel> models_;
  ChannelGraph graph_;
  ChannelGraph site_graph_;
  SiteMap sites_;
  Timer timer_;
  std::vector<std::string> cells_;
  std::set<std::string> dont_touch_;
  std::string strongest_;
  double reserve_width_ = 0;
  double pitch_;
  size_t modes_, corners_, scenarios_;

  Plan result_;
  std::vector<std::vector<Gcell>> paths_;
  std::vector<Point> from_pins_, to_pins_;
  std::map<std::string, size_t> node_index_;
  std::vector<std::string> faults_;
  std::string failure_reason_;
  bool roots_changed_ = false;
  bool detour_capped_ = false;
  bool last_round_ = false;  // root stages built for the last time
  std::vector<unsigned char> strap_runs_;
  mutable std::vector<unsigned char> runs_;
  mutable size_t runs_fingerprint_ = 0;
  std::vector<double> target_;
  Cone cone_;
  bool pin_clearance_ = true;
  std::vector<double> window_low_, window_high_;  // port slew window per corner
  std::vector<double> window_width_;              // per corner
  std::map<std::string, OptionTable> tables_;
  std::vector<RootLoads> root_loads_;  // per corner, as the fit stands

  // insertion ceiling
  void set_ceilings(const std::vector<PortCeiling>& measured);
  bool below_ceiling(const std::vector<double>& target) const;
  double corner_limit(size_t corner) const;
  // Amount by which a port lies after its ceiling in a scenario, or 0
  double excess(const std::string& port, size_t scenario, double arrival, double latency) const;
  void check_ceilings();
  std::vector<double> ceiling_;              // per scenario, infinity without one
  std::vector<std::string> ceiling_setter_;  // instance/pin or config
  std::vector<double> configured_;           // per scenario, infinity without one
  std::map<std::string, PortCeiling> latest_;  // by "instance/pin mode corner"

  // final stages built off their fitted option
  bool unbuildable(const PortPlan& port, const FinalOption& option) const;
  std::map<std::string, std::vector<FinalOption>> unbuildable_;  // by port, across builds
  std::map<std::string, std::string> moved_;                      // port to its warning, in the kept build
  std::vector<std::string> root_lines_;                           // root stages as the last fit chose them
  double build_distance(const std::vector<ClockPlan>& clocks) const;
};

}  // namespace sinope
