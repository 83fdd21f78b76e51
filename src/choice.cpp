// Shared levels and trim's choice
#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <set>

#include "planner.h"
#include "text_io.h"

namespace sinope {

namespace {

const double infinity = std::numeric_limits<double>::infinity();
const double level_bar = 5.0;        // percent
const double excess_tolerance = 0.1;  // ps of grown excess over a ceiling that counts
const double equal_figure = 1e-9;

// Tree of one clock from the plan's branch records; "-" is the root pin
struct ClockTree {
  std::vector<size_t> branches;
  std::map<std::string, std::vector<size_t>> children;
  std::map<std::string, size_t> into;  // load to the branch that drives it
  std::map<std::string, int> depth;
  std::map<std::string, bool> shared;
};

bool is_node(const std::string& load) { return load.find('/') == std::string::npos; }

std::vector<std::string> clock_order(const Plan& plan) {
  std::vector<std::string> clocks;
  for (const PlanBranch& branch : plan.branches)
    if (std::find(clocks.begin(), clocks.end(), branch.clock) == clocks.end()) clocks.push_back(branch.clock);
  return clocks;
}

ClockTree clock_tree(const Plan& plan, const std::string& clock) {
  ClockTree tree;
  for (size_t i = 0; i < plan.branches.size(); ++i) {
    const PlanBranch& branch = plan.branches[i];
    if (branch.clock != clock) continue;
    tree.branches.push_back(i);
    tree.children[branch.driver].push_back(i);
    tree.into[branch.load] = i;
  }

  // a node is shared when it is the root pin, drives two or more branches
  // or has a shared node below it
  std::function<bool(const std::string&, int)> shared = [&](const std::string& name, int guard) -> bool {
    auto known = tree.shared.find(name);
    if (known != tree.shared.end()) return known->second;
    if (guard > 10000) throw std::invalid_argument("plan of clock " + clock + " has a loop at " + name);
    const auto& below = tree.children[name];
    bool result = name == "-" || below.size() >= 2;
    for (size_t i : below)
      if (!result && is_node(plan.branches[i].load)) result = shared(plan.branches[i].load, guard + 1);
    tree.shared[name] = result;
    return result;
  };
  shared("-", 0);
  for (size_t i : tree.branches) shared(plan.branches[i].driver, 0);

  // depth of each load below the root pin
  std::vector<std::string> open{"-"};
  tree.depth["-"] = 0;
  while (!open.empty()) {
    std::string name = open.back();
    open.pop_back();
    for (size_t i : tree.children[name]) {
      const std::string& load = plan.branches[i].load;
      if (tree.depth.count(load)) throw std::invalid_argument("plan of clock " + clock + " reaches " + load + " twice");
      tree.depth[load] = tree.depth[name] + 1;
      if (is_node(load)) open.push_back(load);
    }
  }
  return tree;
}

std::set<std::string> sink_names(const Problem& problem) {
  std::set<std::string> sinks;
  for (const Sink& sink : problem.sinks) sinks.insert(sink.instance + "/" + sink.pin);
  return sinks;
}

std::string spread_text(double spread) { return std::isinf(spread) ? "inf" : fixed(spread, 2); }

double spread_of(const std::vector<double>& lengths) {
  double shortest = *std::min_element(lengths.begin(), lengths.end());
  double longest = *std::max_element(lengths.begin(), lengths.end());
  return shortest > 0 ? 100.0 * (longest - shortest) / shortest : infinity;
}

std::string joined(const std::set<std::string>& names) {
  std::string text;
  for (const std::string& name : names) text += (text.empty() ? "" : ",") + name;
  return text;
}

}  // namespace

std::vector<int> shared_level_indices(const Problem& problem, const Plan& plan) {
  std::vector<int> indices(plan.branches.size(), 0);
  std::set<std::string> sinks = sink_names(problem);
  for (const std::string& clock : clock_order(plan)) {
    ClockTree tree = clock_tree(plan, clock);
    for (size_t i : tree.branches) {
      const PlanBranch& branch = plan.branches[i];
      bool tap = !is_node(branch.load) && !sinks.count(branch.load);
      if (tree.shared[branch.driver] && !tap) indices[i] = tree.depth[branch.load];
    }
  }
  return indices;
}

LevelReport level_report(const Problem& problem, const Plan& plan, const std::vector<RoutedBranch>& routed,
                         const std::string& input_pin) {
  LevelReport report;
  report.widest = -1;
  std::set<std::string> sinks = sink_names(problem);
  std::map<std::string, double> lengths;
  for (const RoutedBranch& branch : routed) lengths[branch.net + " " + branch.load] = branch.length;
  std::map<std::string, std::string> cells;
  for (const PlanNode& node : plan.nodes) cells[node.name] = node.cell;
  std::map<std::pair<std::string, int>, std::string> kinds;
  for (const PlanLevel& level : plan.levels) kinds[{level.clock, level.index}] = level.kind;

  std::vector<double> length(plan.branches.size());
  for (size_t i = 0; i < plan.branches.size(); ++i) {
    const PlanBranch& branch = plan.branches[i];
    std::string load = is_node(branch.load) ? branch.load + "/" + input_pin : branch.load;
    auto found = lengths.find(branch.net + " " + load);
    if (found == lengths.end()) throw std::invalid_argument("no routed length of " + branch.net + " to " + load);
    length[i] = found->second;
  }
  auto cell_of = [&](const std::string& load) { return is_node(load) ? cells[load] : std::string("port"); };
  std::vector<int> shared_index = shared_level_indices(problem, plan);

  for (const std::string& clock : clock_order(plan)) {
    ClockTree tree = clock_tree(plan, clock);

    // shared levels
    std::map<int, std::vector<size_t>> levels;
    for (size_t i : tree.branches)
      if (shared_index[i] > 0) levels[shared_index[i]].push_back(i);
    double widest = 0;
    std::map<int, std::set<std::string>> level_cells;
    for (const auto& [index, members] : levels) {
      std::vector<double> values;
      for (size_t i : members) {
        values.push_back(length[i]);
        level_cells[index].insert(cell_of(plan.branches[i].load));
      }
      double spread = spread_of(values);
      ++report.shared_levels;
      if (spread > level_bar) ++report.wide_levels;
      widest = std::max(widest, spread);
      if (spread > report.widest || report.widest_clock.empty()) {
        report.widest = std::max(report.widest, spread);
        report.widest_clock = clock;
        report.widest_index = index;
      }
      report.records.push_back("level " + clock + " " + std::to_string(index) + " " + joined(level_cells[index]) + " " +
                               std::to_string(members.size()) + " " +
                               fixed(*std::min_element(values.begin(), values.end())) + " " +
                               fixed(*std::max_element(values.begin(), values.end())) + " " + spread_text(spread));
    }

    // structure: shared nodes on each port's path, below the root pin
    std::vector<std::string> ports;
    for (size_t i : tree.branches)
      if (sinks.count(plan.branches[i].load)) ports.push_back(plan.branches[i].load);
    std::set<int> counts;
    for (const std::string& port : ports) {
      int count = 0;
      for (std::string name = plan.branches[tree.into.at(port)].driver; name != "-";
           name = plan.branches[tree.into.at(name)].driver)
        if (tree.shared[name]) ++count;
      counts.insert(count);
    }
    if (!ports.empty()) {
      bool same_levels = counts.size() == 1;
      int deepest = *counts.rbegin();
      bool same_cells = true;
      for (const auto& [index, names] : level_cells)
        if (index <= deepest && names.size() != 1) same_cells = false;
      bool met = same_levels && same_cells;
      ++report.structures;
      if (!met) ++report.missed_structures;
      report.records.push_back("structure " + clock + " " + std::to_string(ports.size()) + " " +
                               (same_levels ? std::to_string(deepest) : "-") + " " + (same_levels ? "yes" : "no") +
                               " " + (same_cells ? "yes" : "no") + " " + (met ? "met" : "missed"));
      report.records.push_back("spread " + clock + " " + spread_text(widest) + " " +
                               (widest <= level_bar ? "met" : "missed"));
    }

    // final stages, by the plan's level
    std::map<int, std::vector<size_t>> finals;
    for (size_t i : tree.branches)
      if (!tree.shared[plan.branches[i].driver]) finals[plan.branches[i].level].push_back(i);
    for (const auto& [index, members] : finals) {
      std::vector<double> values;
      std::set<std::string> names;
      for (size_t i : members) {
        values.push_back(length[i]);
        names.insert(cell_of(plan.branches[i].load));
      }
      std::string kind = kinds.count({clock, index}) ? kinds[{clock, index}] : "-";
      double spread = spread_of(values);
      if (kind != "final" && spread > level_bar) ++report.wide_final_levels;
      report.records.push_back("final_level " + clock + " " + std::to_string(index) + " " + kind + " " + joined(names) +
                               " " + std::to_string(members.size()) + " " +
                               fixed(*std::min_element(values.begin(), values.end())) + " " +
                               fixed(*std::max_element(values.begin(), values.end())) + " " +
                               (kind == "final" ? "-" : spread_text(spread)));
    }

    // detours the router cut
    for (size_t i : tree.branches) {
      const PlanBranch& branch = plan.branches[i];
      std::string kind = kinds.count({clock, branch.level}) ? kinds[{clock, branch.level}] : "";
      if (kind != "tree" && kind != "repeater") continue;
      if (branch.length - length[i] <= pin_jog_allowance + 0.02 * branch.length) continue;
      ++report.cuts;
      report.records.push_back("cut " + clock + " " + std::to_string(branch.level) + " " + branch.net + " " +
                               (branch.driver == "-" ? "-" : branch.driver) + " " + branch.load + " " +
                               fixed(branch.length) + " " + fixed(length[i]));
    }

    // final stage length of each port
    for (const std::string& port : ports) {
      double total = 0;
      for (std::string name = port;;) {
        size_t i = tree.into.at(name);
        total += length[i];
        if (tree.shared[plan.branches[i].driver]) break;
        name = plan.branches[i].driver;
      }
      report.records.push_back("final " + clock + " " + port + " " + fixed(total));
    }
  }
  if (report.widest < 0) report.widest = 0;
  return report;
}

// Trim's choice

int ChoiceFigures::bars() const { return (skew <= 1.0) + (level <= level_bar) + (violations == 0); }

double skew_figure(const Problem& problem, const Plan& plan,
                   const std::map<std::string, double>& latency_by_port_mode_corner, std::string* mode,
                   std::string* corner) {
  std::map<std::string, double> bar;
  for (const SinkArc& arc : problem.sink_arcs) bar[arc.corner] = std::max(bar[arc.corner], arc.skew());
  std::set<std::string> left;
  for (const UnbalancedPath& path : plan.unbalanced)
    if (path.reason != "final_out_of_range") left.insert(path.port);
  double widest = 0;
  for (const std::string& each_mode : problem.modes)
    for (const std::string& each_corner : problem.corners) {
      double low = infinity, high = -infinity;
      for (const Sink& sink : problem.sinks) {
        std::string port = sink.instance + "/" + sink.pin;
        if (left.count(port)) continue;
        auto found = latency_by_port_mode_corner.find(port + " " + each_mode + " " + each_corner);
        if (found == latency_by_port_mode_corner.end()) continue;
        low = std::min(low, found->second);
        high = std::max(high, found->second);
      }
      if (!(high >= low) || !(bar[each_corner] > 0)) continue;
      double figure = (high - low) / bar[each_corner];
      if (figure > widest || (mode && mode->empty())) {
        widest = std::max(widest, figure);
        if (mode) *mode = each_mode;
        if (corner) *corner = each_corner;
      }
    }
  return widest;
}

ChoiceFigures choice_figures(const Problem& problem, const Plan& plan, const Measurements& measurements,
                             const std::string& database) {
  ChoiceFigures figures;
  figures.database = database;

  // instance latency: measured arrival plus the insertion delay
  std::map<std::string, const SinkArc*> arcs;
  for (const SinkArc& arc : problem.sink_arcs) arcs[arc.instance + "/" + arc.pin + " " + arc.corner] = &arc;
  std::map<std::string, double> latency;
  for (const Measure& measure : measurements.measures) {
    auto arc = arcs.find(measure.instance + "/" + measure.pin + " " + measure.corner);
    if (arc == arcs.end())
      throw std::invalid_argument("no sink_arc of " + measure.instance + "/" + measure.pin + " at corner " +
                                  measure.corner);
    const SinkArc& each = *arc->second;
    double insertion =
        each.internal_skew >= 0 ? each.max_path - 0.5 * each.internal_skew : 0.5 * (each.min_path + each.max_path);
    latency[measure.instance + "/" + measure.pin + " " + measure.mode + " " + measure.corner] =
        measure.arrival + insertion;
  }
  for (const Sink& sink : problem.sinks)
    for (const std::string& mode : problem.modes)
      for (const std::string& corner : problem.corners)
        if (!latency.count(sink.instance + "/" + sink.pin + " " + mode + " " + corner))
          throw std::invalid_argument("no measurement of " + sink.instance + "/" + sink.pin + " " + mode + " " + corner);
  figures.skew = skew_figure(problem, plan, latency, &figures.skew_mode, &figures.skew_corner);

  LevelReport levels = level_report(problem, plan, measurements.routed);
  figures.level = levels.widest;
  figures.level_clock = levels.widest_clock;
  figures.level_index = levels.widest_index;

  std::set<std::string> timed;
  for (const LimitCount& limit : measurements.limits) {
    figures.violations += limit.slew + limit.capacitance;
    timed.insert(limit.mode + " " + limit.corner);
  }
  for (const std::string& mode : problem.modes)
    for (const std::string& corner : problem.corners)
      if (!timed.count(mode + " " + corner))
        throw std::invalid_argument("no limits record of mode " + mode + " at corner " + corner);
  return figures;
}

int grown_ceiling_excess(const Measurements& routed, const Measurements& rerouted) {
  auto excesses = [](const Measurements& measurements) {
    std::map<std::string, double> latest, excess;
    for (const PortCeiling& ceiling : measurements.port_ceilings)
      latest[ceiling.instance + "/" + ceiling.pin + " " + ceiling.mode + " " + ceiling.corner] = ceiling.arrival;
    for (const Measure& measure : measurements.measures) {
      std::string key = measure.instance + "/" + measure.pin + " " + measure.mode + " " + measure.corner;
      auto found = latest.find(key);
      if (found != latest.end()) excess[key] = std::max(0.0, measure.arrival - found->second);
    }
    return excess;
  };
  std::map<std::string, double> before = excesses(routed), after = excesses(rerouted);
  int grown = 0;
  for (const auto& [key, excess] : after) {
    auto found = before.find(key);
    double old_excess = found == before.end() ? 0.0 : found->second;
    if (excess > old_excess + excess_tolerance) ++grown;
  }
  return grown;
}

Choice choose(const ChoiceFigures& routed, const ChoiceFigures* rerouted, const std::string& no_refit_reason) {
  if (!rerouted) return {"routed", no_refit_reason.empty() ? "no_reroute" : no_refit_reason};
  auto pick = [](bool refit_better, const std::string& reason) {
    return Choice{refit_better ? "refit" : "routed", reason};
  };
  if (routed.bars() != rerouted->bars()) return pick(rerouted->bars() > routed.bars(), "bars");
  if (std::fabs(routed.skew - rerouted->skew) > equal_figure) return pick(rerouted->skew < routed.skew, "skew");
  if (std::fabs(routed.level - rerouted->level) > equal_figure) return pick(rerouted->level < routed.level, "level");
  if (routed.violations != rerouted->violations)
    return pick(rerouted->violations < routed.violations, "violations");
  return {"routed", "tie"};
}

}  // namespace sinope
