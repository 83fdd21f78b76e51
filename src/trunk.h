// Trunk model shared by plan and refit
#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "planner.h"
#include "stage_grid.h"

namespace sinope {

// Lookups into a plan by name
struct PlanIndex {
  explicit PlanIndex(const Plan& plan);

  const Plan& plan;
  std::map<std::string, const PlanNode*> nodes;
  std::map<std::string, const PlanBranch*> branch_to;            // by load
  std::map<std::string, std::vector<const PlanBranch*>> driven;  // by driver node, "-" per clock as "-clock"
  std::map<std::string, const PlanLevel*> levels;                // "clock index"
};

// One driver and its branch on the way from a root to a port
struct PathStage {
  std::string driver;  // master, empty for the root pin
  int fanout = 1;
  double length = 0;
  std::string load;    // node name or instance/pin
};

struct PortTiming {
  double arrival = 0, slew = 0;
  bool outside_table = false;
};

// Load on each clock's root net at one corner, by clock name
using RootLoads = std::map<std::string, double>;

// Stage-table timing of a plan
class Timer {
 public:
  Timer(const Problem& problem, const std::vector<StageModel>& models);

  std::vector<PathStage> path(const PlanIndex& index, const std::string& clock, const std::string& load) const;
  // Ports in `staged` count as driven by a stage, though the plan has no
  // branch to them yet
  PortTiming time(const std::vector<PathStage>& stages, const PlanIndex& index, const std::string& clock,
                  size_t mode, size_t corner, const std::set<std::string>& staged = {}) const;

  // One stage at a corner; clamps into the table and flags it when outside
  std::pair<double, double> stage(const std::string& driver, int fanout, double length, double load, double slew,
                                  size_t corner, bool& outside) const;
  double wire_delay(double length, double load, size_t corner) const;
  double wire_capacitance(double length, size_t corner) const;
  double load_capacitance(const PlanIndex& index, const std::string& load, size_t corner) const;
  double input_capacitance(const std::string& master, size_t corner) const;
  const RootArrival& root(const std::string& clock, size_t mode, size_t corner) const;
  // Root arrival and slew with the loads on every root net, from the probes
  std::pair<double, double> root_loaded(const std::string& clock, size_t mode, size_t corner,
                                        const RootLoads& loads) const;
  // Pins and wires of a clock's ports that no stage drives, left on its root net
  double left_load(const std::string& clock, const std::set<std::string>& staged, size_t corner) const;
  // Loads that a plan puts on every root net
  RootLoads root_loads(const PlanIndex& index, size_t corner, const std::set<std::string>& staged = {}) const;
  // Second probe load on a clock's root net at a corner, 0 without probes
  double second_probe(const std::string& clock, size_t mode, size_t corner) const;
  // Clocks in the order that they are fitted in, each after the clocks whose
  // root nets move its root; throws when two clocks move each other's root
  std::vector<std::string> root_order() const;
  double midrange(const std::string& port, size_t corner) const;
  double port_capacitance(const std::string& port, size_t corner) const;
  const StageModel& model(size_t corner) const { return models_[corner]; }

 private:
  const Problem& problem_;
  const std::vector<StageModel>& models_;
  std::map<std::string, const RootArrival*> roots_;
  std::map<std::string, std::vector<const RootProbe*>> probes_;  // "clock mode corner probed", by load
  std::map<std::string, const SinkArc*> arcs_;
};

// Connection, instance and guide records that turn one plan into another;
// the empty plan stands for the design as extract found it
std::vector<Change> plan_changes(const Problem& problem, const Plan& before, const Plan& after,
                                 const PlanOptions& options, const std::map<std::string, double>& widths,
                                 const std::vector<std::string>& reguide = {});

std::string port_name(const std::string& instance, const std::string& pin);

}  // namespace sinope
