// Root route geometry of a plan
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "planner.h"

namespace root_routes {

using namespace sinope;

// One step between neighbouring gcell centres
struct Step {
  Gcell from, to;
};

// Steps that a net's segments take from gcell centre to gcell centre; the
// stubs to the pins pass no second centre and give none
inline std::vector<Step> segment_steps(const ChannelGraph& graph, const std::vector<PlanSegment>& segments) {
  std::vector<Step> steps;
  for (const PlanSegment& segment : segments) {
    bool east_west = std::fabs(segment.from.y - segment.to.y) < 1e-9;
    Point low{std::min(segment.from.x, segment.to.x), std::min(segment.from.y, segment.to.y)};
    Point high{std::max(segment.from.x, segment.to.x), std::max(segment.from.y, segment.to.y)};
    Gcell first = graph.gcell_at(low), last = graph.gcell_at(high);
    std::vector<Gcell> centres;
    for (int k = east_west ? first.column : first.row; k <= (east_west ? last.column : last.row); ++k) {
      Gcell cell = east_west ? Gcell{k, first.row} : Gcell{first.column, k};
      Point centre = graph.centre(cell);
      bool on = east_west ? std::fabs(centre.y - low.y) < 1e-6 && centre.x > low.x - 1e-6 && centre.x < high.x + 1e-6
                          : std::fabs(centre.x - low.x) < 1e-6 && centre.y > low.y - 1e-6 && centre.y < high.y + 1e-6;
      if (on) centres.push_back(cell);
    }
    for (size_t i = 1; i < centres.size(); ++i) steps.push_back({centres[i - 1], centres[i]});
  }
  return steps;
}

inline std::vector<Step> path_steps(const std::vector<Gcell>& path) {
  std::vector<Step> steps;
  for (size_t i = 1; i < path.size(); ++i) steps.push_back({path[i - 1], path[i]});
  return steps;
}

// Longest connected stretch of `route` taken along a run of `other`, in the
// same gcell or the next one across, counted in steps
inline int alongside(const std::vector<Step>& route, const std::vector<Step>& other) {
  std::map<Gcell, int> runs;
  for (const Step& step : other) {
    int bit = step.from.row == step.to.row ? 1 : 2;
    runs[step.from] |= bit;
    runs[step.to] |= bit;
  }
  auto beside = [&](Gcell cell, int bit) {
    for (int offset : {-1, 0, 1}) {
      Gcell near = bit == 1 ? Gcell{cell.column, cell.row + offset} : Gcell{cell.column + offset, cell.row};
      auto found = runs.find(near);
      if (found != runs.end() && (found->second & bit)) return true;
    }
    return false;
  };

  // join the steps beside a run into stretches
  std::map<Gcell, Gcell> parent;
  std::function<Gcell(Gcell)> find = [&](Gcell cell) {
    auto found = parent.emplace(cell, cell).first;
    if (found->second == cell) return cell;
    Gcell top = find(found->second);
    parent[cell] = top;
    return top;
  };
  std::vector<Step> near;
  for (const Step& step : route) {
    int bit = step.from.row == step.to.row ? 1 : 2;
    if (!beside(step.from, bit) && !beside(step.to, bit)) continue;
    near.push_back(step);
    parent[find(step.from)] = find(step.to);
  }
  std::map<Gcell, int> stretch;
  int longest = 0;
  for (const Step& step : near) longest = std::max(longest, ++stretch[find(step.from)]);
  return longest;
}

// Distinct steps of a path given as steps
inline int step_count(const std::vector<Step>& steps) {
  std::set<std::pair<Gcell, Gcell>> seen;
  for (const Step& step : steps) seen.insert({std::min(step.from, step.to), std::max(step.from, step.to)});
  return static_cast<int>(seen.size());
}

// Ends of a path given as steps, nearest to `start` first: the gcells that
// one step alone touches
inline std::vector<Gcell> path_ends(const std::vector<Step>& steps, Gcell start) {
  std::map<Gcell, int> degree;
  std::set<std::pair<Gcell, Gcell>> seen;
  for (const Step& step : steps) {
    Gcell a = std::min(step.from, step.to), b = std::max(step.from, step.to);
    if (!seen.insert({a, b}).second) continue;
    ++degree[a];
    ++degree[b];
  }
  std::vector<Gcell> ends;
  for (const auto& [cell, count] : degree)
    if (count == 1) ends.push_back(cell);
  auto distance = [&](Gcell cell) { return std::abs(cell.column - start.column) + std::abs(cell.row - start.row); };
  std::stable_sort(ends.begin(), ends.end(), [&](Gcell a, Gcell b) { return distance(a) < distance(b); });
  return ends;
}

// Branches of a clock's root route in order, from its last root cell
// through the route's repeaters to the top node
inline std::vector<PlanBranch> root_route_branches(const Plan& plan, const std::string& clock,
                                                   const std::string& prefix) {
  std::map<std::string, int> levels;
  for (const PlanNode& node : plan.nodes) levels[node.name] = node.level;
  std::vector<PlanBranch> pieces;
  std::string net = prefix + clock + "_root_route";
  for (bool more = true; more && pieces.size() < 100;) {
    more = false;
    for (const PlanBranch& branch : plan.branches) {
      if (branch.clock != clock || branch.net != net) continue;
      pieces.push_back(branch);
      if (levels.count(branch.load) && levels[branch.load] == 0) {
        net = branch.load + "_net";
        more = true;
      }
      break;
    }
  }
  return pieces;
}

inline std::vector<Step> root_route_steps(const ChannelGraph& graph, const Plan& plan, const std::string& clock,
                                          const std::string& prefix) {
  std::set<std::string> nets;
  for (const PlanBranch& branch : root_route_branches(plan, clock, prefix)) nets.insert(branch.net);
  std::vector<PlanSegment> segments;
  for (const PlanSegment& segment : plan.segments)
    if (nets.count(segment.net)) segments.push_back(segment);
  return segment_steps(graph, segments);
}

// Detour of a clock's root route in steps: its gcell steps less the
// shortest path between its ends; -1 when the route is not one path
inline int root_detour(const ChannelGraph& graph, const Plan& plan, const Clock& clock, const std::string& prefix) {
  std::vector<Step> steps = root_route_steps(graph, plan, clock.name, prefix);
  std::vector<Gcell> ends = path_ends(steps, graph.gcell_at(clock.root));
  if (ends.size() != 2) return -1;
  auto shortest = graph.route(ends[0], ends[1]);
  if (!shortest) return -1;
  return step_count(steps) - static_cast<int>(shortest->size() - 1);
}

// Two clocks on a 259 by 121 um die of 2.16 um gcells, open but for their
// partitions, with roots on the left edge at the given heights. The ports
// of clk lie far right and high, those of clk2 far right and a little
// lower, so both root routes climb and run east.
inline Problem two_clock_problem(double clk_root, double clk2_root) {
  Problem problem;
  problem.design = "apart_top";
  problem.die = {0, 0, 259.2, 120.96};
  problem.core = {2.16, 2.16, 257.04, 118.8};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_root0/Y", "clk_root", {3.0, clk_root}});
  problem.clocks.push_back({"clk2", "u_root1/Y", "clk2_root", {3.0, clk2_root}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  problem.root_arrivals.push_back({"clk2", "func", "ss", 90.0, 22.0});
  problem.root_arrivals.push_back({"clk2", "func", "ff", 50.0, 13.0});
  struct Part {
    std::string clock;
    Box box;
  };
  std::vector<Part> parts = {{"clk", {200, 90, 230, 110}}, {"clk", {235, 85, 255, 105}},
                             {"clk2", {200, 68, 230, 84}}, {"clk2", {235, 66, 255, 82}}};
  for (size_t i = 0; i < parts.size(); ++i) {
    std::string instance = "u_p" + std::to_string(i);
    const Box& box = parts[i].box;
    problem.sinks.push_back({parts[i].clock, instance, "clk", "part_a", {box.x0, (box.y0 + box.y1) / 2}, 'W', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
    problem.obstacles.push_back({"partition", instance, box});
  }
  return problem;
}

}  // namespace root_routes
