// Wire environment of trunk routes
#include <algorithm>
#include <cmath>
#include <iostream>
#include <map>
#include <regex>
#include <set>
#include <string>

#include "check.h"
#include "planner.h"
#include "root_routes.h"

using namespace sinope;
using namespace root_routes;

namespace {

// Plan with its progress lines
struct Planned {
  Problem problem;
  std::vector<StageTable> tables;
  PlanOptions options;
  Plan plan;
  std::vector<std::string> log;
};

Planned plan_logged(const Problem& problem, const std::string& what) {
  Planned out;
  out.problem = problem;
  out.tables = synthesize({}).second;
  std::vector<std::string>* log = &out.log;
  out.options.progress = [log](const std::string& line) { log->push_back(line); };
  std::cout << "unit: planning " << what << std::endl;
  out.plan = plan_trunk(out.problem, out.tables, out.options).plan;
  out.options.progress = nullptr;
  for (const std::string& line : out.log)
    if (line.rfind("fit: root stage", 0) == 0 || line.rfind("warning:", 0) == 0 || line.rfind("unbalanced", 0) == 0)
      std::cout << "unit: " << line << std::endl;
  return out;
}

// A pair of power straps 0.3 um wide and 1.0 um apart, both in one gcell
// column (vertical, layer M7) or row (horizontal, layer M6), from `low` to
// `high` along its run
void add_strap_pair(Problem& problem, bool vertical, double at, double low, double high) {
  for (double offset : {0.0, 1.3}) {
    Box box = vertical ? Box{at + offset, low, at + offset + 0.3, high} : Box{low, at + offset, high, at + offset + 0.3};
    problem.straps.push_back({vertical ? "M7" : "M6", box});
  }
}

// Run map of the straps alone, bit 1 east-west and bit 2 north-south, over
// the gcells that each strap covers
std::map<Gcell, int> strap_runs(const ChannelGraph& graph, const Problem& problem) {
  std::map<Gcell, int> runs;
  for (const Strap& strap : problem.straps) {
    int bit = strap.box.x1 - strap.box.x0 >= strap.box.y1 - strap.box.y0 ? 1 : 2;
    Gcell low = graph.gcell_at({strap.box.x0, strap.box.y0}), high = graph.gcell_at({strap.box.x1, strap.box.y1});
    for (int column = low.column; column <= high.column; ++column)
      for (int row = low.row; row <= high.row; ++row) runs[{column, row}] |= bit;
  }
  return runs;
}

// Steps charged against the straps: steps in the direction of a strap's
// run, in its gcell or the next one across, at either end of the step
std::vector<Step> charged_steps(const std::vector<Step>& steps, const std::map<Gcell, int>& runs) {
  auto beside = [&](Gcell cell, int bit) {
    for (int offset : {-1, 0, 1}) {
      Gcell near = bit == 1 ? Gcell{cell.column, cell.row + offset} : Gcell{cell.column + offset, cell.row};
      auto found = runs.find(near);
      if (found != runs.end() && (found->second & bit)) return true;
    }
    return false;
  };
  std::vector<Step> charged;
  for (const Step& step : steps) {
    int bit = step.from.row == step.to.row ? 1 : 2;
    if (beside(step.from, bit) || beside(step.to, bit)) charged.push_back(step);
  }
  return charged;
}

std::string show(Gcell cell) { return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")"; }

std::string show_steps(const std::vector<Step>& steps) {
  std::string text;
  for (size_t i = 0; i < steps.size() && i < 6; ++i) text += (text.empty() ? "" : " ") + show(steps[i].from) + show(steps[i].to);
  return steps.size() > 6 ? text + " ..." : text;
}

// Route detours the fit chose for a clock, in the order it chose them
std::vector<int> fitted_detours(const std::vector<std::string>& log, const std::string& clock) {
  std::vector<int> detours;
  std::regex pattern("fit: root stage of (\\S+):.*route detour (\\d+) steps");
  std::smatch found;
  for (const std::string& line : log)
    if (std::regex_search(line, found, pattern) && found[1] == clock) detours.push_back(std::stoi(found[2]));
  return detours;
}

// Steps of the branches of the given level kinds
std::vector<Step> level_steps(const ChannelGraph& graph, const Plan& plan, const std::set<std::string>& kinds) {
  std::map<std::pair<std::string, int>, std::string> kind;
  for (const PlanLevel& level : plan.levels) kind[{level.clock, level.index}] = level.kind;
  std::set<std::string> nets;
  for (const PlanBranch& branch : plan.branches)
    if (kinds.count(kind[{branch.clock, branch.level}])) nets.insert(branch.net);
  std::vector<PlanSegment> segments;
  for (const PlanSegment& segment : plan.segments)
    if (nets.count(segment.net)) segments.push_back(segment);
  return segment_steps(graph, segments);
}

// Tree and repeater levels whose branches differ in planned length
std::vector<std::string> unmatched_levels(const Plan& plan) {
  std::map<std::pair<std::string, int>, std::string> kind;
  for (const PlanLevel& level : plan.levels) kind[{level.clock, level.index}] = level.kind;
  std::map<std::pair<std::string, int>, std::pair<double, double>> range;
  for (const PlanBranch& branch : plan.branches) {
    std::string each = kind[{branch.clock, branch.level}];
    if (each != "tree" && each != "repeater") continue;
    auto found = range.emplace(std::make_pair(branch.clock, branch.level), std::make_pair(branch.length, branch.length));
    found.first->second.first = std::min(found.first->second.first, branch.length);
    found.first->second.second = std::max(found.first->second.second, branch.length);
  }
  std::vector<std::string> faults;
  for (const auto& [level, lengths] : range)
    if (lengths.second - lengths.first > 1e-4)
      faults.push_back(level.first + " level " + std::to_string(level.second) + " from " + check::show(lengths.first) +
                       " to " + check::show(lengths.second) + " um");
  if (range.empty()) faults.push_back("no tree or repeater level");
  return faults;
}

// One clock on a 259 by 121 um die, its root pin on the left edge at
// y = 60 um, with four partitions to the right whose ports face west. The
// root route runs east along row 26 to the tree's node at (70,26), and the
// branch to u_p2 leaves it at (70,16) for a leaf at (52,6), 38 steps with
// many shortest ways.
Problem four_port_problem() {
  Problem problem;
  problem.design = "lone_top";
  problem.die = {0, 0, 259.2, 120.96};
  problem.core = {2.16, 2.16, 257.04, 118.8};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_root0/Y", "clk_root", {3.0, 60.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  std::vector<Box> boxes = {{200, 10, 230, 30}, {200, 90, 230, 110}, {120, 10, 150, 30}, {120, 90, 150, 110}};
  for (size_t i = 0; i < boxes.size(); ++i) {
    std::string instance = "u_p" + std::to_string(i);
    const Box& box = boxes[i];
    problem.obstacles.push_back({"partition", instance, box});
    problem.sinks.push_back({"clk", instance, "clk", "part_a", {box.x0, (box.y0 + box.y1) / 2}, 'W', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

// Four ports with a strap pair on row 26 from the root to x = 100 um, under
// the root route's first 46 columns, and another on row 14 from column 57 to
// 68, under the branch to u_p2 where the planner of today runs it west. The
// root route has a way clear of the first pair 2 steps longer, and the
// branch a way as short as its own clear of the second.
const Planned& strapped_four_ports() {
  static const Planned planned = [] {
    Problem problem = four_port_problem();
    add_strap_pair(problem, false, 56.46, 0.5, 100.0);
    add_strap_pair(problem, false, 30.5, 123.1, 148.5);
    return plan_logged(problem, "four ports with strap pairs under the root route and a tree branch");
  }();
  return planned;
}

// Checks that a clock's root route takes no step beside a strap and has the
// detour it was fitted with, within `allowance` steps more
void check_root_route_clear(const Planned& planned, const std::string& clock, int allowance) {
  ChannelGraph graph(planned.problem.die, planned.problem.gcell, planned.problem.obstacles);
  std::map<Gcell, int> runs = strap_runs(graph, planned.problem);
  std::vector<Step> steps = root_route_steps(graph, planned.plan, clock, planned.options.prefix);
  CHECK_MSG(!steps.empty(), clock + ": no root route in the plan");
  std::vector<Step> charged = charged_steps(steps, runs);
  std::cout << "unit: " << clock << " root route of " << step_count(steps) << " steps, " << charged.size()
            << " beside a strap" << std::endl;
  CHECK_MSG(charged.empty(), clock + ": " + std::to_string(charged.size()) + " root route steps beside a strap: " +
                                 show_steps(charged));

  const Clock* source = nullptr;
  for (const Clock& each : planned.problem.clocks)
    if (each.name == clock) source = &each;
  CHECK(source);
  int built = root_detour(graph, planned.plan, *source, planned.options.prefix);
  std::vector<int> fitted = fitted_detours(planned.log, clock);
  CHECK_MSG(!fitted.empty(), "the log gives no root stage of " + clock);
  std::cout << "unit: " << clock << " built with a detour of " << built << " steps, fitted " << fitted.back()
            << std::endl;
  CHECK_MSG(built >= fitted.back() && built <= fitted.back() + allowance,
            clock + ": built with a detour of " + std::to_string(built) + " steps, fitted " +
                std::to_string(fitted.back()) + ", allowance " + std::to_string(allowance));
}

}  // namespace

// Two clocks with roots 4 um apart, each to two ports far right (the case
// of root.detour_off_list). clk2's root route takes its detour as one loop
// at columns 3 to 5, and a vertical strap pair stands in columns 2 and 4
// over the die's height, so both legs of that loop run beside it. Columns 6
// and beyond along the same route are clear. The detour must be laid where
// no leg runs beside a strap, with the steps it was fitted with.
TEST_CASE("routing_env.detour_legs_clear_of_straps") {
  static const Planned planned = [] {
    Problem problem = two_clock_problem(56.0, 60.0);
    problem.straps.push_back({"M7", {4.7, 0, 5.0, 120.96}});
    problem.straps.push_back({"M7", {9.0, 0, 9.3, 120.96}});
    return plan_logged(problem, "two clocks with a strap pair beside clk2's first loop");
  }();
  std::vector<int> fitted = fitted_detours(planned.log, "clk2");
  CHECK_MSG(!fitted.empty() && fitted.back() > 0, "clk2 was fitted no detour, so the case proves nothing");
  for (const Clock& clock : planned.problem.clocks) check_root_route_clear(planned, clock.name, 0);
}

// A clean route of at most 4 steps over the planned steps is taken with no
// detour: the root route of the strapped four ports leaves row 26 for row
// 28 and comes back, 2 steps over its shortest path, where today's planner
// takes the shortest path along the straps.
TEST_CASE("routing_env.clean_route_within_allowance") {
  const Planned& planned = strapped_four_ports();
  check_root_route_clear(planned, "clk", 4);
}

// Tree levels take, among their ways of the fewest steps, one clear of the
// straps, and keep their lengths matched: the branch to u_p2 has a 38-step
// way west along row 16 or row 11 or below, clear of the pair on row 14.
TEST_CASE("routing_env.tree_level_clear_of_straps") {
  const Planned& planned = strapped_four_ports();
  ChannelGraph graph(planned.problem.die, planned.problem.gcell, planned.problem.obstacles);
  std::vector<Step> steps = level_steps(graph, planned.plan, {"tree", "repeater"});
  CHECK_MSG(!steps.empty(), "no tree or repeater level in the plan");
  std::vector<Step> charged = charged_steps(steps, strap_runs(graph, planned.problem));
  std::cout << "unit: tree and repeater levels of " << steps.size() << " steps, " << charged.size()
            << " beside a strap" << std::endl;
  CHECK_MSG(charged.empty(), std::to_string(charged.size()) + " tree level steps beside a strap: " + show_steps(charged));
  std::vector<std::string> unmatched = unmatched_levels(planned.plan);
  CHECK_MSG(unmatched.empty(), unmatched.front());
  std::vector<std::string> audit = audit_plan(planned.problem, planned.tables, planned.plan);
  for (const std::string& fault : audit) std::cout << "unit: audit: " << fault << std::endl;
  CHECK_MSG(audit.empty(), audit.front());
}

// A clean route more than 4 steps over the planned steps raises the
// clock's least detour, and the root stages are fitted again. Five strap
// pairs cover rows 24 to 28 up to x = 150 um, so the root route, from row
// 27 to the node at (70,26), is clear only by row 30 or below row 22, at
// least 6 steps over its shortest path, where the fit first asks none.
// The route must be built clear of the straps with the detour of the last
// fit.
TEST_CASE("routing_env.clean_route_beyond_allowance") {
  static const Planned planned = [] {
    Problem problem = four_port_problem();
    for (int row = 24; row <= 28; ++row) add_strap_pair(problem, false, row * 2.16 + 0.3, 0.5, 150.0);
    return plan_logged(problem, "four ports with their root route in a band of straps");
  }();
  std::vector<int> fitted = fitted_detours(planned.log, "clk");
  CHECK_MSG(!fitted.empty(), "the log gives no root stage of clk");
  check_root_route_clear(planned, "clk", 0);
  CHECK_MSG(fitted.back() >= 6, "clk's last fit asked a detour of " + std::to_string(fitted.back()) +
                                     " steps, below the clean route's 6");
}

// Four ports open into a vertical channel two gcells wide, where a final
// stage wire has no room for a detour (the case tests/cases/narrow_channel).
// No port may be left no_site for want of a detour the channel cannot hold:
// each must have a final stage, or be listed final_out_of_range.
TEST_CASE("routing_env.narrow_channel_final_stages") {
  Problem problem = read_problem(std::string(SINOPE_SOURCE_DIR) + "/tests/cases/narrow_channel/problem");
  SynthOptions synth;
  synth.instances = 1;
  synth.seed = 1;
  Planned planned;
  planned.problem = problem;
  planned.tables = synthesize(synth).second;
  std::vector<std::string>* log = &planned.log;
  planned.options.progress = [log](const std::string& line) { log->push_back(line); };
  std::cout << "unit: planning the narrow channel case" << std::endl;
  planned.plan = plan_trunk(planned.problem, planned.tables, planned.options).plan;

  std::map<std::string, std::string> reasons;
  for (const UnbalancedPath& path : planned.plan.unbalanced) {
    std::cout << "unit: unbalanced " << path.port << " " << path.reason << ": " << path.detail << std::endl;
    reasons[path.port] = path.reason;
  }
  std::set<std::string> driven;
  for (const PlanBranch& branch : planned.plan.branches) driven.insert(branch.load);
  for (const Sink& sink : problem.sinks) {
    std::string port = sink.instance + "/" + sink.pin;
    CHECK_MSG(!reasons.count(port) || reasons[port] == "final_out_of_range",
              port + " is listed " + reasons[port]);
    CHECK_MSG(driven.count(port), port + " has no final stage");
  }
}
