// Refit cases
#include <algorithm>
#include <cmath>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>

#include "check.h"
#include "planner.h"

using namespace sinope;

namespace {

// Four ports facing north on an open 216 by 108 um die with 2.16 um gcells.
// Every arc spans 300 to 330 ps at SS and 165 to 182 ps at FF, so the skew
// bars are 30 and 17 ps and every insertion delay is the arcs' midrange.
Problem four_port_problem() {
  Problem problem;
  problem.design = "refit_top";
  problem.die = {0, 0, 216, 108};
  problem.core = {2.16, 2.16, 213.84, 105.84};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {3.0, 61.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  std::vector<Point> pins{{60.0, 40.0}, {150.0, 40.0}, {60.0, 90.0}, {150.0, 90.0}};
  for (size_t i = 0; i < pins.size(); ++i) {
    std::string instance = "u_part" + std::to_string(i);
    problem.sinks.push_back({"clk", instance, "clk", "part_a", pins[i], 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

PlanOptions refit_options(std::vector<std::string>* log = nullptr) {
  PlanOptions options;
  options.slew_limit = 100;
  options.progress = nullptr;
  if (log) options.progress = [log](const std::string& line) { log->push_back(line); };
  return options;
}

struct Built {
  Problem problem;
  std::vector<StageTable> tables;
  Plan plan;
};

// Plan once for every case
const Built& built() {
  static const Built result = [] {
    Built made;
    made.problem = four_port_problem();
    made.tables = synthesize({}).second;
    std::cout << "unit: planning four ports for the refit cases" << std::endl;
    made.plan = plan_trunk(made.problem, made.tables, refit_options()).plan;
    return made;
  }();
  return result;
}

// Two ports facing north on an open 114 by 91.2 um die with the router's
// 0.57 um gcells, whose one tree level is about 28.7 um, as short as the
// reduced chip's 27.4 um level
Problem two_port_problem() {
  Problem problem;
  problem.design = "refit_pair";
  problem.die = {0, 0, 114, 91.2};
  problem.core = {2.28, 2.28, 111.72, 88.92};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.28, 2.28};
  problem.gcell = 0.57;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {57.0, 3.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  std::vector<Point> pins{{32.5, 40.0}, {81.5, 40.0}};
  for (size_t i = 0; i < pins.size(); ++i) {
    std::string instance = "u_part" + std::to_string(i);
    problem.sinks.push_back({"clk", instance, "clk", "part_a", pins[i], 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

// Plan the two ports once
const Built& built_pair() {
  static const Built result = [] {
    Built made;
    made.problem = two_port_problem();
    made.tables = synthesize({}).second;
    std::cout << "unit: planning two ports on 0.57 um gcells for the pin allowance cases" << std::endl;
    made.plan = plan_trunk(made.problem, made.tables, refit_options()).plan;
    return made;
  }();
  return result;
}

// Pin allowance of the reguide trigger: 0.70 um, the largest plain jog
// measured, whatever the gcell
double pin_allowance(const Problem&) { return 0.70; }

// Skew bar of each corner: the largest sink_skew, or the arcs' span
std::map<std::string, double> skew_bars(const Problem& problem) {
  std::map<std::string, double> bars;
  for (const SinkArc& arc : problem.sink_arcs) {
    double skew = arc.internal_skew >= 0 ? arc.internal_skew : arc.max_path - arc.min_path;
    bars[arc.corner] = std::max(bars[arc.corner], skew);
  }
  return bars;
}

// Insertion delay: maximum path less half the sink_skew, or the arcs' midrange
double insertion_delay(const Problem& problem, const std::string& instance, const std::string& pin,
                       const std::string& corner) {
  for (const SinkArc& arc : problem.sink_arcs)
    if (arc.instance == instance && arc.pin == pin && arc.corner == corner)
      return arc.internal_skew >= 0 ? arc.max_path - arc.internal_skew / 2 : (arc.min_path + arc.max_path) / 2;
  check::fail(__FILE__, __LINE__, "no arc for " + instance + "/" + pin + " at " + corner);
  return 0;
}

// Widest spread of instance latencies over every mode and corner, as a
// share of that corner's skew bar
using Latencies = std::map<std::pair<std::string, std::string>, std::vector<double>>;

double widest_spread(const Problem& problem, const Latencies& latencies) {
  std::map<std::string, double> bars = skew_bars(problem);
  double widest = 0;
  for (const auto& [scenario, values] : latencies) {
    double range = *std::max_element(values.begin(), values.end()) - *std::min_element(values.begin(), values.end());
    widest = std::max(widest, range / bars.at(scenario.second));
  }
  return widest;
}

double measured_spread(const Problem& problem, const Measurements& measurements) {
  Latencies latencies;
  for (const Measure& measure : measurements.measures)
    latencies[{measure.mode, measure.corner}].push_back(
        measure.arrival + insertion_delay(problem, measure.instance, measure.pin, measure.corner));
  return widest_spread(problem, latencies);
}

double predicted_spread(const Problem& problem, const Plan& plan) {
  Latencies latencies;
  for (const Prediction& prediction : plan.predictions)
    latencies[{prediction.mode, prediction.corner}].push_back(prediction.latency);
  return widest_spread(problem, latencies);
}

// 0.5 ps as a share of the narrowest bar, the largest share it can be
double half_ps_share(const Problem& problem) {
  double narrowest = 1e30;
  for (const auto& [corner, bar] : skew_bars(problem)) narrowest = std::min(narrowest, bar);
  return 0.5 / narrowest;
}

// Ports measured at their predicted arrivals, but u_part0 shifted by the
// given pair (slow, fast); every branch routed at its planned length, but
// those named "net load" stretched by their factor
Measurements measure(const Built& base, Pair shift, const std::map<std::string, double>& stretch = {}) {
  Measurements measurements;
  for (const Prediction& prediction : base.plan.predictions) {
    double offset = 0;
    if (prediction.instance == "u_part0") offset = prediction.corner == base.problem.corners.front() ? shift.slow : shift.fast;
    measurements.measures.push_back(
        {prediction.instance, prediction.pin, prediction.mode, prediction.corner, prediction.arrival + offset, prediction.slew});
  }
  std::set<std::string> nodes;
  for (const PlanNode& node : base.plan.nodes) nodes.insert(node.name);
  for (const PlanBranch& branch : base.plan.branches) {
    std::string driver = branch.driver == "-" ? base.problem.clocks.front().root_pin : branch.driver + "/Y";
    std::string load = nodes.count(branch.load) ? branch.load + "/A" : branch.load;
    auto factor = stretch.find(branch.net + " " + load);
    double length = branch.length * (factor == stretch.end() ? 1.0 : factor->second);
    measurements.routed.push_back({branch.net, driver, load, length});
  }
  return measurements;
}

struct Refitted {
  PlanResult result;
  std::vector<std::string> log;
};

Refitted refit(const Built& base, const Measurements& measurements) {
  Refitted out;
  out.result = refit_trunk(base.problem, base.tables, base.plan, measurements, refit_options(&out.log));
  for (const std::string& line : out.log)
    if (line.rfind("refit:", 0) == 0) std::cout << "unit: " << line << std::endl;
  return out;
}

// Cell records of the change list
int stage_records(const std::vector<Change>& changes) {
  int count = 0;
  for (const Change& change : changes)
    if (change.keyword == "add_inst" || change.keyword == "remove_inst" || change.keyword == "swap_master" ||
        change.keyword == "move_inst")
      ++count;
  return count;
}

std::set<std::string> guided_nets(const std::vector<Change>& changes) {
  std::set<std::string> nets;
  for (const Change& change : changes)
    if ((change.keyword == "add_guide" || change.keyword == "remove_guides") && !change.fields.empty())
      nets.insert(change.fields.front());
  return nets;
}

bool logged_guided_again(const std::vector<std::string>& log, const std::string& net) {
  for (const std::string& line : log)
    if (line.find("guided again") != std::string::npos && line.find(" " + net + " ") != std::string::npos) return true;
  return false;
}

// A log line that says the branch from net to load is guided again
bool logged_branch_guided_again(const std::vector<std::string>& log, const std::string& net, const std::string& load) {
  for (const std::string& line : log) {
    if (line.find("guided again") == std::string::npos || line.find(" " + net + " ") == std::string::npos) continue;
    std::istringstream words(line);
    for (std::string word; words >> word;)
      if (word == load || word.rfind(load + "/", 0) == 0) return true;
  }
  return false;
}

// Branches of the plan's widest tree level
std::vector<PlanBranch> widest_tree_level(const Plan& plan) {
  std::map<std::pair<std::string, int>, std::vector<PlanBranch>> levels;
  for (const PlanLevel& level : plan.levels)
    if (level.kind == "tree") levels[{level.clock, level.index}];
  for (const PlanBranch& branch : plan.branches)
    if (levels.count({branch.clock, branch.level})) levels[{branch.clock, branch.level}].push_back(branch);
  std::vector<PlanBranch> widest;
  for (const auto& [key, branches] : levels)
    if (branches.size() > widest.size()) widest = branches;
  return widest;
}

// Stretch factors that route each named branch off its planned length by
// the given um, keyed as measure() takes them
std::map<std::string, double> offsets(const std::vector<PlanBranch>& branches, const std::vector<double>& um) {
  std::map<std::string, double> stretch;
  for (size_t i = 0; i < um.size() && i < branches.size(); ++i)
    stretch[branches[i].net + " " + branches[i].load + "/A"] = 1 + um[i] / branches[i].length;
  return stretch;
}

std::string show_set(const std::set<std::string>& names) {
  std::string text;
  for (const std::string& name : names) text += (text.empty() ? "" : " ") + name;
  return text.empty() ? "none" : text;
}

std::string percent(double share) { return check::show(std::round(1000 * share) / 10) + "%"; }

// Nodes of a plan by name, with cell and position
std::map<std::string, std::string> node_table(const Plan& plan) {
  std::map<std::string, std::string> table;
  for (const PlanNode& node : plan.nodes)
    table[node.name] = node.cell + " " + check::show(node.position.x) + " " + check::show(node.position.y) + " " +
                       node.orientation + " " + node.parent;
  return table;
}

// Check that a stage is left as it was: its nodes and its branches
void check_stage_kept(const Plan& before, const Plan& after, const std::set<std::string>& node_names,
                      const std::set<std::string>& nets) {
  std::map<std::string, std::string> old_nodes = node_table(before), new_nodes = node_table(after);
  for (const std::string& name : node_names)
    CHECK_MSG(new_nodes.count(name) && new_nodes[name] == old_nodes[name],
              name + " was changed by the refit, so the case proves nothing (" + old_nodes[name] + " against " + new_nodes[name] + ")");
  std::map<std::string, double> old_lengths, new_lengths;
  for (const PlanBranch& branch : before.branches) old_lengths[branch.net + " " + branch.load] = branch.length;
  for (const PlanBranch& branch : after.branches) new_lengths[branch.net + " " + branch.load] = branch.length;
  for (const auto& [key, length] : old_lengths) {
    if (!nets.count(key.substr(0, key.find(' ')))) continue;
    CHECK_MSG(new_lengths.count(key) && std::fabs(new_lengths[key] - length) < 1e-9,
              key + " was replanned by the refit, so the case proves nothing");
  }
}

// One refit far outside the bar, with routed lengths off at every kind of
// branch: the tree branch to sinope_clk_leaf1 10% long (7.4 um, beyond
// the pin allowance and 2%), and the root links
// and the final-stage wires of u_part1 to u_part3 20% long. u_part0 is
// 40 ps early at SS and 25 ps at FF, a pair inside the cone, so its final
// stage can take it all up.
struct Routed {
  Measurements measurements;
  Refitted refitted;
  std::string tree_net = "sinope_clk_l1_0_net";
  std::set<std::string> root_nets, final_nets, final_nodes, root_nodes;
};

const Routed& routed_refit() {
  static const Routed result = [] {
    const Built& base = built();
    Routed made;
    std::map<std::string, double> stretch{{made.tree_net + " sinope_clk_leaf1/A", 1.10}};
    std::map<std::pair<std::string, int>, std::string> kinds;
    for (const PlanLevel& level : base.plan.levels) kinds[{level.clock, level.index}] = level.kind;
    std::set<std::string> nodes;
    for (const PlanNode& node : base.plan.nodes) {
      nodes.insert(node.name);
      if (kinds[{node.clock, node.level}] == "root") made.root_nodes.insert(node.name);
    }

    // final stages of u_part1 to u_part3, found from their port wires back up
    std::map<std::string, const PlanBranch*> into;
    for (const PlanBranch& branch : base.plan.branches) into[branch.load] = &branch;
    for (const PlanBranch& branch : base.plan.branches) {
      std::string kind = kinds[{branch.clock, branch.level}];
      std::string load = nodes.count(branch.load) ? branch.load + "/A" : branch.load;
      if (kind == "root") {
        made.root_nets.insert(branch.net);
        stretch[branch.net + " " + load] = 1.2;
      }
      if (kind != "final" || nodes.count(branch.load) || branch.load == "u_part0/clk") continue;
      for (const PlanBranch* step = &branch; step && kinds[{step->clock, step->level}] == "final";
           step = into.count(step->driver) ? into[step->driver] : nullptr) {
        made.final_nets.insert(step->net);
        made.final_nodes.insert(step->driver);
        std::string step_load = nodes.count(step->load) ? step->load + "/A" : step->load;
        stretch[step->net + " " + step_load] = 1.2;
      }
    }

    made.measurements = measure(base, {-40, -25}, stretch);
    std::cout << "unit: refitting with u_part0 40 ps early and routed lengths off at every kind of branch"
              << std::endl;
    made.refitted = refit(base, made.measurements);
    return made;
  }();
  return result;
}

}  // namespace

// A trunk whose measured spread meets the bar with a few ps to spare is
// kept, though the refit would narrow it. u_part0 is 2.4 ps early at SS and
// 1.5 ps at FF, about 8% and 9% of the bars, and the refit could gain
// about 1.5 ps at FF, more than 0.5 ps but less than 10% of the bar.
TEST_CASE("refit.keeps_trunk_within_bar") {
  const Built& base = built();
  CHECK_MSG(base.plan.unbalanced.empty(), base.plan.unbalanced.front().port + " " + base.plan.unbalanced.front().reason);
  Measurements measurements = measure(base, {-2.4, -1.5});
  double measured = measured_spread(base.problem, measurements);
  std::cout << "unit: u_part0 2.4 ps early at SS and 1.5 ps at FF, measured spread " << percent(measured)
            << " of the bar" << std::endl;
  CHECK_MSG(measured <= 1.0, "measured spread " + percent(measured) + " misses the bar");

  // No refit gains more than the measured spread, so the gain here stays
  // under 10% of the bar, and above 5% it can exceed 0.5 ps
  CHECK_MSG(measured > 0.05 && measured < 0.10, "measured spread " + percent(measured) +
                                                    " leaves no small gain to refuse, so the case proves nothing");

  Refitted refitted = refit(base, measurements);
  CHECK_MSG(refitted.result.changes.empty(),
            std::to_string(refitted.result.changes.size()) + " change records, first " + refitted.result.changes.front().keyword);
  CHECK_MSG(node_table(refitted.result.plan) == node_table(base.plan), "the refit changed the plan's nodes");
  CHECK_EQ(refitted.result.plan.branches.size(), base.plan.branches.size());

  // the change list on file holds its format line and design record alone
  std::string path = (std::filesystem::current_path() / "refit_kept.changes").string();
  write_changes(refitted.result.changes, base.problem.design, path);
  std::ifstream file(path);
  std::vector<std::string> lines;
  for (std::string line; std::getline(file, line);)
    if (!line.empty() && line[0] != '#') lines.push_back(line);
  CHECK_EQ(lines.size(), size_t(2));
  CHECK_EQ(lines[1], "design " + base.problem.design);
}

// Within the bar, a refit that gains more than 10% of it is made. u_part0
// is 27 ps early at SS and 15 ps at FF, about 90% of both bars.
TEST_CASE("refit.refits_large_gain_within_bar") {
  const Built& base = built();
  Measurements measurements = measure(base, {-27, -15});
  double measured = measured_spread(base.problem, measurements);
  std::cout << "unit: u_part0 27 ps early at SS and 15 ps at FF, measured spread " << percent(measured) << " of the bar"
            << std::endl;
  CHECK_MSG(measured <= 1.0, "measured spread " + percent(measured) + " misses the bar");

  Refitted refitted = refit(base, measurements);
  double predicted = predicted_spread(base.problem, refitted.result.plan);
  std::cout << "unit: predicted spread " << percent(predicted) << ", " << stage_records(refitted.result.changes)
            << " cell records" << std::endl;
  CHECK_MSG(stage_records(refitted.result.changes) > 0, "no cell record in the change list");
  CHECK_MSG(predicted < measured - 0.10, "predicted spread " + percent(predicted) + " against " + percent(measured));
}

// Far outside the bar the trunk is refitted, and the refit's predicted
// spread is narrower than the measured one by more than 0.5 ps.
TEST_CASE("refit.refits_trunk_outside_bar") {
  const Built& base = built();
  const Routed& routed = routed_refit();
  double measured = measured_spread(base.problem, routed.measurements);
  double predicted = predicted_spread(base.problem, routed.refitted.result.plan);
  std::cout << "unit: measured spread " << percent(measured) << ", predicted " << percent(predicted) << ", "
            << stage_records(routed.refitted.result.changes) << " cell records" << std::endl;
  CHECK_MSG(measured > 1.0, "measured spread " + percent(measured) + " meets the bar");
  CHECK_MSG(stage_records(routed.refitted.result.changes) > 0, "no cell record in the change list");
  CHECK_MSG(predicted < measured - half_ps_share(base.problem),
            "predicted spread " + percent(predicted) + " against " + percent(measured));

  // the change list names the rebuilt stage of u_part0
  bool named = false;
  for (const Change& change : routed.refitted.result.changes)
    if (change.keyword == "add_inst" && change.fields.front().rfind("sinope_clk_leaf0", 0) == 0) named = true;
  CHECK_MSG(named, "no add_inst for the final stage of u_part0");
}

// Outside the bar a gain of more than 0.5 ps is enough, even when it is
// less than 10% of the bar. u_part0 is 35 ps late at SS and 16.5 ps early at
// FF, a difference outside the cone, so the final stages take up only a few
// ps of it.
TEST_CASE("refit.refits_small_gain_outside_bar") {
  const Built& base = built();
  Measurements measurements = measure(base, {35, -16.5});
  double measured = measured_spread(base.problem, measurements);
  std::cout << "unit: u_part0 35 ps late at SS and 16.5 ps early at FF, measured spread " << percent(measured)
            << " of the bar" << std::endl;
  CHECK_MSG(measured > 1.0, "measured spread " + percent(measured) + " meets the bar");

  Refitted refitted = refit(base, measurements);
  CHECK_MSG(stage_records(refitted.result.changes) > 0, "no cell record in the change list");
  double predicted = predicted_spread(base.problem, refitted.result.plan);
  double gain = measured - predicted;
  std::cout << "unit: predicted spread " << percent(predicted) << ", a gain of " << percent(gain) << " of the bar"
            << std::endl;
  CHECK_MSG(gain > half_ps_share(base.problem), "the refit gains only " + percent(gain));
  CHECK_MSG(gain < 0.10, "the refit gains " + percent(gain) + ", not less than 10%, so the case proves nothing");
}

// A tree branch routed 10% long, a level spread over the 4% limit, has its
// net guided again
TEST_CASE("refit.reguides_shared_level") {
  const Routed& routed = routed_refit();
  const std::vector<Change>& changes = routed.refitted.result.changes;
  std::set<std::string> guided = guided_nets(changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  int branches = 0;
  for (const PlanBranch& branch : built().plan.branches) branches += branch.net == routed.tree_net;
  CHECK_MSG(branches >= 2, routed.tree_net + " has " + std::to_string(branches) + " branches");
  CHECK_MSG(guided.count(routed.tree_net), routed.tree_net + " has no guide records");
  CHECK_MSG(logged_guided_again(routed.refitted.log, routed.tree_net), "the log does not say " + routed.tree_net + " is guided again");

  // remove_guides comes ahead of the net's add_guide records
  int removal = -1, first_guide = -1;
  for (size_t i = 0; i < changes.size(); ++i) {
    if (changes[i].fields.empty() || changes[i].fields.front() != routed.tree_net) continue;
    if (changes[i].keyword == "remove_guides" && removal < 0) removal = static_cast<int>(i);
    if (changes[i].keyword == "add_guide" && first_guide < 0) first_guide = static_cast<int>(i);
  }
  CHECK_MSG(removal >= 0 && first_guide > removal, "no remove_guides ahead of the add_guide records of " + routed.tree_net);
}

// Tree branches routed 1.5% long and 1.5% short are left as they are
TEST_CASE("refit.leaves_level_within_two_percent") {
  const Built& base = built();
  std::string net = "sinope_clk_l1_0_net";
  Measurements measurements =
      measure(base, {-40, -25}, {{net + " sinope_clk_leaf1/A", 1.015}, {net + " sinope_clk_leaf2/A", 0.985}});
  std::cout << "unit: refitting with two tree branches 1.5% off" << std::endl;
  Refitted refitted = refit(base, measurements);
  CHECK_MSG(stage_records(refitted.result.changes) > 0, "the trunk was kept, so the case proves nothing");
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(!guided.count(net), net + " is guided again");
  CHECK_MSG(!logged_guided_again(refitted.log, net), "the log says " + net + " is guided again");
}

// A tree branch routed 3% long leaves its level within the 4% limit, and
// the level is left as it is, though the branch is more than 2% off
TEST_CASE("refit.leaves_level_within_spread_limit") {
  const Built& base = built();
  std::string net = "sinope_clk_l1_0_net";
  Measurements measurements = measure(base, {-40, -25}, {{net + " sinope_clk_leaf1/A", 1.03}});
  std::cout << "unit: refitting with one tree branch 3% long" << std::endl;
  Refitted refitted = refit(base, measurements);
  CHECK_MSG(stage_records(refitted.result.changes) > 0, "the trunk was kept, so the case proves nothing");
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(!guided.count(net), net + " is guided again");
  CHECK_MSG(!logged_guided_again(refitted.log, net), "the log says " + net + " is guided again");
}

// A trunk kept as built still has a level routed 10% long guided again, and
// its change list then holds guide records and no cell record
TEST_CASE("refit.reguides_kept_trunk") {
  const Built& base = built();
  std::string net = "sinope_clk_l1_0_net";
  Measurements measurements = measure(base, {0, 0}, {{net + " sinope_clk_leaf1/A", 1.10}});
  double measured = measured_spread(base.problem, measurements);
  std::cout << "unit: one tree branch 10% long, measured spread " << percent(measured) << " of the bar" << std::endl;
  CHECK_MSG(measured <= 1.0, "measured spread " + percent(measured) + " misses the bar, so the trunk is not kept");
  Refitted refitted = refit(base, measurements);
  CHECK_MSG(node_table(refitted.result.plan) == node_table(base.plan), "the refit changed the plan's nodes");
  CHECK_MSG(stage_records(refitted.result.changes) == 0, "the kept trunk has cell records");
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(guided == std::set<std::string>{net}, "guided nets " + show_set(guided) + ", expected " + net);
  CHECK_MSG(logged_guided_again(refitted.log, net), "the log does not say " + net + " is guided again");
}

// Root links routed 20% long are never guided again. The plan numbers both
// root branches (the root net and the root route) as level 0, so the level
// holds two branches and only its kind sets it apart.
TEST_CASE("refit.leaves_root_link") {
  const Routed& routed = routed_refit();
  check_stage_kept(built().plan, routed.refitted.result.plan, routed.root_nodes, routed.root_nets);
  std::set<std::string> guided = guided_nets(routed.refitted.result.changes);
  std::cout << "unit: root nets " << show_set(routed.root_nets) << ", guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(routed.root_nets.size() >= 2, "fewer than two root branches, so the case proves nothing");
  for (const std::string& net : routed.root_nets) {
    CHECK_MSG(!guided.count(net), net + " is guided again");
    CHECK_MSG(!logged_guided_again(routed.refitted.log, net), "the log says " + net + " is guided again");
  }
}

// Final-stage wires of kept stages routed 20% long are never guided again.
// The plan numbers every final wire of a clock at one level, so that level
// holds many branches, and only its kind sets it apart.
TEST_CASE("refit.leaves_final_wire") {
  const Routed& routed = routed_refit();
  check_stage_kept(built().plan, routed.refitted.result.plan, routed.final_nodes, routed.final_nets);
  std::set<std::string> guided = guided_nets(routed.refitted.result.changes);
  std::cout << "unit: final nets " << show_set(routed.final_nets) << std::endl;
  CHECK_MSG(routed.final_nets.size() >= 3, "fewer than three final wires, so the case proves nothing");
  for (const std::string& net : routed.final_nets) {
    CHECK_MSG(!guided.count(net), net + " is guided again");
    CHECK_MSG(!logged_guided_again(routed.refitted.log, net), "the log says " + net + " is guided again");
  }
}

namespace {

// Planned length of the tree level of sinope_clk_l1_0_net
double tree_length(const Built& base, const std::string& net) {
  for (const PlanBranch& branch : base.plan.branches)
    if (branch.net == net) return branch.length;
  check::fail(__FILE__, __LINE__, "the plan has no branch of " + net);
  return 0;
}

// Pin allowance of the reguide trigger (um), the largest plain jog measured
const double jog_allowance = 0.70;

bool logged_branch_guided(const std::vector<std::string>& log, const std::string& net, const std::string& load) {
  for (const std::string& line : log)
    if (line.find("guided again") != std::string::npos && line.find(" " + net + " to " + load + " ") != std::string::npos)
      return true;
  return false;
}

}  // namespace

// The reduced chip's case of a level between the 4% trigger and the 5% bar:
// one branch 2.3% long and one 2.3% short, a 4.7% spread, both off by more
// than 2% but within the pin allowance and 2%. Neither is guided again, since
// the router gives the same jogs back from the same guides.
TEST_CASE("refit.leaves_jogs_within_allowance") {
  const Built& base = built();
  std::string net = "sinope_clk_l1_0_net";
  double length = tree_length(base, net);
  Measurements measurements =
      measure(base, {0, 0}, {{net + " sinope_clk_leaf1/A", 1.023}, {net + " sinope_clk_leaf2/A", 0.977}});
  double off = 0.023 * length, spread = 2 * off / (length - off);
  std::cout << "unit: level of " << length << " um, two branches " << off << " um off, spread " << percent(spread)
            << std::endl;
  CHECK_MSG(spread > 0.04 && spread <= 0.05, "spread " + percent(spread) + " is not between the trigger and the bar");
  CHECK_MSG(off <= jog_allowance + 0.02 * length, "the branches are beyond the allowance, so the case proves nothing");
  Refitted refitted = refit(base, measurements);
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(!guided.count(net), net + " is guided again");
  CHECK_MSG(!logged_guided_again(refitted.log, net), "the log says " + net + " is guided again");
}

// A level over the 5% bar whose branches all lie within the allowance: a
// router cut just within the allowance and 2% on one branch, and a sibling
// more than 2% long but also within it, as in the clearance case of a 1.14 um
// cut beside a 0.6 um jog. The cut branch, furthest from the level's median,
// is guided again, and the sibling is not named.
TEST_CASE("refit.reguides_level_outlier") {
  const Built& base = built();
  std::string net = "sinope_clk_l1_0_net";
  double length = tree_length(base, net);
  double cut = jog_allowance + 0.02 * length - 0.05, jog = 0.02 * length + 0.1;
  Measurements measurements = measure(base, {0, 0},
                                      {{net + " sinope_clk_leaf1/A", (length - cut) / length},
                                       {net + " sinope_clk_leaf2/A", (length + jog) / length}});
  double spread = (cut + jog) / (length - cut);
  std::cout << "unit: level of " << length << " um, one branch " << cut << " um short and one " << jog
            << " um long, spread " << percent(spread) << std::endl;
  CHECK_MSG(spread > 0.05, "spread " + percent(spread) + " meets the bar, so the case proves nothing");
  Refitted refitted = refit(base, measurements);
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(guided.count(net), net + " is not guided again");
  CHECK_MSG(logged_branch_guided(refitted.log, net, "sinope_clk_leaf1"), "the cut branch is not guided again");
  CHECK_MSG(!logged_branch_guided(refitted.log, net, "sinope_clk_leaf2"), "the branch within its allowance is guided again");
}

// The reduced chip's case: a short tree level routed 0.62 um long on one
// branch and 0.60 um short on the other spreads over 4% with both branches
// more than 2% off plan, but both deviations lie within the pin allowance
// of two 0.57 um gcells, so neither branch is guided again and a kept trunk
// gets no guide record
TEST_CASE("refit.leaves_deviation_within_pin_allowance") {
  const Built& base = built_pair();
  std::vector<PlanBranch> level = widest_tree_level(base.plan);
  CHECK_MSG(level.size() == 2, "the tree level has " + std::to_string(level.size()) + " branches, expected 2");
  std::vector<double> um{0.62, -0.60};
  double allowance = pin_allowance(base.problem);
  std::cout << "unit: tree level planned " << level[0].length << " and " << level[1].length << " um, branches routed "
            << um[0] << " and " << um[1] << " um off, pin allowance " << allowance << " um" << std::endl;
  double longest = level[0].length + um[0], shortest = level[1].length + um[1];
  CHECK_MSG((longest - shortest) / shortest > 0.04,
            "routed spread " + percent((longest - shortest) / shortest) + " is within 4%, so the case proves nothing");
  for (size_t i = 0; i < 2; ++i) {
    CHECK_MSG(std::fabs(um[i]) > 0.02 * level[i].length,
              level[i].load + " is within 2% of plan, so the case proves nothing");
    CHECK_MSG(std::fabs(um[i]) < allowance + 0.02 * level[i].length,
              level[i].load + " is beyond the pin allowance and 2%, so the case proves nothing");
  }

  Measurements measurements = measure(base, {0, 0}, offsets(level, um));
  Refitted refitted = refit(base, measurements);
  CHECK_MSG(stage_records(refitted.result.changes) == 0, "the trunk was refitted, so the case proves nothing");
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(guided.empty(), "guided nets " + show_set(guided) + ", expected none");
  for (const PlanBranch& branch : level)
    CHECK_MSG(!logged_branch_guided_again(refitted.log, branch.net, branch.load),
              "the log says " + branch.net + " to " + branch.load + " is guided again");
}

// A genuinely long branch, 4.6 um over a short tree level as the router
// joined one on arrangement two, is guided again, while its sibling 0.60 um
// short, within the pin allowance, is not
TEST_CASE("refit.reguides_branch_beyond_pin_allowance") {
  const Built& base = built_pair();
  std::vector<PlanBranch> level = widest_tree_level(base.plan);
  CHECK_MSG(level.size() == 2, "the tree level has " + std::to_string(level.size()) + " branches, expected 2");
  std::vector<double> um{4.6, -0.60};
  double allowance = pin_allowance(base.problem);
  CHECK_MSG(um[0] > allowance + 0.02 * level[0].length, "4.6 um is within the pin allowance and 2%, so the case proves nothing");
  CHECK_MSG(-um[1] > 0.02 * level[1].length && -um[1] < allowance + 0.02 * level[1].length,
            "the sibling's 0.60 um is not between 2% and the allowance, so the case proves nothing");
  std::cout << "unit: " << level[0].load << " routed 4.6 um long and " << level[1].load << " 0.60 um short on a "
            << level[0].length << " um level" << std::endl;

  Measurements measurements = measure(base, {0, 0}, offsets(level, um));
  Refitted refitted = refit(base, measurements);
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(guided.count(level[0].net), level[0].net + " has no guide records");
  CHECK_MSG(logged_branch_guided_again(refitted.log, level[0].net, level[0].load),
            "the log does not say " + level[0].net + " to " + level[0].load + " is guided again");
  CHECK_MSG(!logged_branch_guided_again(refitted.log, level[1].net, level[1].load),
            "the log says " + level[1].net + " to " + level[1].load + " is guided again");
}

// The allowance stays 0.70 um whatever the gcell: with 2.16 um gcells a
// branch 3.2 um long on the 73.8 um level spreads it over 4% and is guided
// again, though it lies within two of this problem's gcells
TEST_CASE("refit.pin_allowance_is_fixed") {
  const Built& base = built();
  std::vector<PlanBranch> level = widest_tree_level(base.plan);
  CHECK_MSG(level.size() >= 2, "the tree level has " + std::to_string(level.size()) + " branches");
  double um = 3.2, allowance = pin_allowance(base.problem);
  CHECK_MSG(um / level[0].length > 0.04, "3.2 um leaves the level within 4%, so the case proves nothing");
  CHECK_MSG(um > allowance + 0.02 * level[0].length && um < 2 * 2.16 + 0.02 * level[0].length,
            "3.2 um is not between the fixed allowance and two of this problem's gcells, so the case proves nothing");
  std::cout << "unit: " << level[0].load << " routed 3.2 um long on a " << level[0].length << " um level, pin allowance "
            << allowance << " um" << std::endl;

  Measurements measurements = measure(base, {0, 0}, offsets(level, {um}));
  Refitted refitted = refit(base, measurements);
  std::set<std::string> guided = guided_nets(refitted.result.changes);
  std::cout << "unit: guided nets " << show_set(guided) << std::endl;
  CHECK_MSG(guided.count(level[0].net), level[0].net + " is not guided again on 2.16 um gcells");
}

namespace {

struct Logged {
  Plan plan;
  std::vector<std::string> log;
};

Logged plan_logged(const Problem& problem, const std::vector<StageTable>& tables, double slew_limit = 100) {
  Logged out;
  PlanOptions options = refit_options(&out.log);
  options.slew_limit = slew_limit;
  out.plan = plan_trunk(problem, tables, options).plan;
  return out;
}

// Least slow target that the fit logged last
double least_slow_target(const std::vector<std::string>& log) {
  double least = -1;
  for (const std::string& line : log)
    if (line.rfind("fit: least target func ", 0) == 0) least = std::stod(line.substr(23));
  return least;
}

double target_at(const Plan& plan, const std::string& corner) {
  for (const PlanTarget& target : plan.targets)
    if (target.mode == "func" && target.corner == corner) return target.latency;
  return -1;
}

const PlanCeiling* ceiling_at(const Plan& plan, const std::string& corner) {
  for (const PlanCeiling& ceiling : plan.ceilings)
    if (ceiling.mode == "func" && ceiling.corner == corner) return &ceiling;
  return nullptr;
}

bool logged(const std::vector<std::string>& log, const std::string& text) {
  for (const std::string& line : log)
    if (line.find(text) != std::string::npos) return true;
  return false;
}

// Limit at SS: a quarter of the 30 ps bar
const double slow_limit = 7.5;
const double slow_insertion = 315;

}  // namespace

// On the four-partition synthetic problem of seed 2 the plan raises its
// target about 10 ps at SS. A port ceiling 5 ps above the least target plus
// the limit bars every raise.
TEST_CASE("refit.ceiling_bounds_raise") {
  SynthOptions synth;
  synth.instances = 4;
  synth.seed = 2;
  auto [problem, tables] = synthesize(synth);
  Logged free = plan_logged(problem, tables, 60);
  double least = least_slow_target(free.log);
  double raised = target_at(free.plan, "ss");
  std::cout << "unit: least target " << least << " ps at SS, planned " << raised << " ps" << std::endl;
  CHECK_MSG(least > 0, "no least target logged");
  CHECK_MSG(raised > least + 5, "the plan does not raise its target, so the case proves nothing");

  double limit = std::max(1.0, skew_bars(problem).at("ss") / 4);
  const Sink& sink = problem.sinks.front();
  double ceiling = least + limit + 5;
  problem.port_ceilings.push_back({sink.instance, sink.pin, "func", "ss",
                                   ceiling - insertion_delay(problem, sink.instance, sink.pin, "ss"), "in_valid"});
  Logged bounded = plan_logged(problem, tables, 60);
  double target = target_at(bounded.plan, "ss");
  const PlanCeiling* record = ceiling_at(bounded.plan, "ss");
  std::cout << "unit: with a ceiling of " << ceiling << " ps the target is " << target << " ps" << std::endl;
  CHECK_MSG(target < ceiling - limit + 1e-6, "target " + check::show(target) + " against a ceiling of " + check::show(ceiling));
  CHECK_MSG(record != nullptr, "no ceiling record at SS");
  if (record) {
    CHECK_NEAR(record->latency, ceiling, 1e-3);
    CHECK_EQ(record->setter, sink.instance + "/" + sink.pin);
    CHECK_MSG(record->met, "ceiling record missed");
  }
  CHECK(ceiling_at(bounded.plan, "ff") == nullptr);
}

// A ceiling below the least target keeps the least target, warns for every
// port over it with the chip port, and marks the record missed
TEST_CASE("refit.ceiling_cannot") {
  const Built& base = built();
  Problem problem = base.problem;
  std::vector<std::string> log;
  plan_trunk(base.problem, base.tables, refit_options(&log));
  double least = least_slow_target(log);
  double ceiling = least - 20;
  problem.port_ceilings.push_back({"u_part0", "clk", "func", "ss", ceiling - slow_insertion, "in_data_3"});
  Logged over = plan_logged(problem, base.tables);
  const PlanCeiling* record = ceiling_at(over.plan, "ss");
  CHECK_MSG(record != nullptr && !record->met, "the ceiling record is not missed");
  CHECK_MSG(logged(over.log, "warning: u_part0/clk arrives "), "no warning for u_part0/clk");
  CHECK_MSG(logged(over.log, "after its ceiling in func ss (in_data_3)"), "the warning does not name the chip port");
  CHECK_MSG(std::fabs(target_at(over.plan, "ss") - least) < slow_limit, "the least target was not kept");
  CHECK_MSG(over.plan.unbalanced.empty(), "ports were left unbalanced");
}

// A configured ceiling replaces the ports' ceilings, lifting the same
// 20 ps too low port ceiling
TEST_CASE("refit.configured_ceiling_replaces") {
  const Built& base = built();
  std::vector<std::string> log;
  plan_trunk(base.problem, base.tables, refit_options(&log));
  double least = least_slow_target(log);
  Problem problem = base.problem;
  problem.port_ceilings.push_back({"u_part0", "clk", "func", "ss", least - 20 - slow_insertion, "in_data_3"});
  problem.latency_ceilings.push_back({"func", "ss", least + 300});
  Logged lifted = plan_logged(problem, base.tables);
  const PlanCeiling* record = ceiling_at(lifted.plan, "ss");
  CHECK_MSG(record != nullptr, "no ceiling record at SS");
  if (record) {
    CHECK_NEAR(record->latency, least + 300, 1e-6);
    CHECK_EQ(record->setter, std::string("config"));
    CHECK_MSG(record->met, "the configured ceiling is missed");
  }
  CHECK_MSG(!logged(lifted.log, "after its ceiling"), "a port was warned over the replaced ceiling");
}

namespace {

// Arrival of a port in a plan's predictions
double predicted_arrival(const Plan& plan, const std::string& instance, const std::string& corner) {
  for (const Prediction& prediction : plan.predictions)
    if (prediction.instance == instance && prediction.mode == "func" && prediction.corner == corner)
      return prediction.arrival;
  return -1;
}

}  // namespace

// A refit that takes a missed bar to met is applied though it puts a port
// 0.2 ps after its measured ceiling, with a warning that gives both figures
TEST_CASE("refit.ceiling_excess_meets_bar") {
  const Built& base = built();
  const Routed& routed = routed_refit();
  double measured = measured_spread(base.problem, routed.measurements);
  double predicted = predicted_spread(base.problem, routed.refitted.result.plan);
  CHECK_MSG(measured > 1.0 && predicted <= 1.0, "the refit does not take the bar from missed to met (" +
                                                      percent(measured) + " to " + percent(predicted) + ")");
  double arrival = predicted_arrival(routed.refitted.result.plan, "u_part0", "ss");
  Measurements measurements = routed.measurements;
  measurements.port_ceilings.push_back({"u_part0", "clk", "func", "ss", arrival - 0.2, "in_valid"});
  Refitted refitted = refit(base, measurements);
  for (const std::string& line : refitted.log)
    if (line.find("ceiling") != std::string::npos) std::cout << "unit: " << line << std::endl;
  CHECK_MSG(stage_records(refitted.result.changes) > 0, "the refit was not applied");
  CHECK_MSG(logged(refitted.log, "applied to meet the skew bar"), "no warning for the excess");
}

// Within the bar the same excess keeps the trunk as routed, with a warning
TEST_CASE("refit.ceiling_excess_kept_within_bar") {
  const Built& base = built();
  Measurements measurements = measure(base, {-27, -15});
  CHECK_MSG(measured_spread(base.problem, measurements) <= 1.0, "the measured trunk misses the bar");
  Refitted first = refit(base, measurements);
  CHECK_MSG(stage_records(first.result.changes) > 0, "the refit is not applied without a ceiling, so the case proves nothing");
  double arrival = predicted_arrival(first.result.plan, "u_part0", "ss");
  measurements.port_ceilings.push_back({"u_part0", "clk", "func", "ss", arrival - 0.5, "in_valid"});
  Refitted refitted = refit(base, measurements);
  CHECK_MSG(stage_records(refitted.result.changes) == 0, "the refit was applied");
  CHECK_MSG(logged(refitted.log, "trunk kept"), "no warning for the refused refit");
}
