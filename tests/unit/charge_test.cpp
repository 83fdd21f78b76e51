// Wires kept clear of other wires and straps
#include <iostream>
#include <string>

#include "check.h"
#include "planner.h"
#include "routing.h"

using namespace sinope;

namespace {

// Steps that run along a run of the map, counted here apart from the planner
int charged(const ChannelGraph& graph, const std::vector<unsigned char>& runs, const std::vector<Gcell>& path) {
  int count = 0;
  for (size_t k = 1; k < path.size(); ++k) {
    bool east_west = path[k].row == path[k - 1].row;
    unsigned char bit = east_west ? 1 : 2;
    auto run = [&](int column, int row) {
      return column >= 0 && row >= 0 && column < graph.columns() && row < graph.rows() &&
             (runs[static_cast<size_t>(row) * graph.columns() + column] & bit);
    };
    Gcell at = path[k];
    if (east_west ? run(at.column, at.row) || run(at.column, at.row - 1) || run(at.column, at.row + 1)
                  : run(at.column, at.row) || run(at.column - 1, at.row) || run(at.column + 1, at.row))
      ++count;
  }
  return count;
}

std::vector<Gcell> east(int from, int to, int row) {
  std::vector<Gcell> path;
  for (int column = from; column <= to; ++column) path.push_back({column, row});
  return path;
}

}  // namespace

TEST_CASE("charge.loop_off_strap") {
  // a vertical strap pair in column 19 beside the first loop site
  ChannelGraph graph({0, 0, 100, 200}, 0.5, {});
  std::vector<unsigned char> runs(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  for (int row = 0; row < graph.rows(); ++row) runs[static_cast<size_t>(row) * graph.columns() + 19] |= 2;
  std::vector<Gcell> base = east(18, 40, 100);
  auto longer = lengthen(graph, base, 22 + 146, 0, {}, &runs);
  CHECK_MSG(longer.has_value(), "no detour of 146 steps");
  CHECK_EQ(static_cast<int>(longer->size()) - 1, 168);
  CHECK_EQ(charged(graph, runs, *longer), 0);
}

TEST_CASE("charge.loops_fall_back") {
  // no room south of row 50 and a strap in row 53: shallow clean loops run
  // out of room, and the detour is laid again deepest first
  Box die{0, 0, 7, 50};
  ChannelGraph graph(die, 0.5, {{"partition", "below", {0, 0, 7, 25}}});
  std::vector<unsigned char> runs(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  for (int column = 0; column < graph.columns(); ++column) runs[static_cast<size_t>(53) * graph.columns() + column] |= 1;
  std::vector<Gcell> base = east(0, 12, 50);
  auto longer = lengthen(graph, base, 20, 0, {}, &runs);
  CHECK_MSG(longer.has_value(), "no detour of 8 steps");
  CHECK_EQ(static_cast<int>(longer->size()) - 1, 20);
  CHECK(charged(graph, runs, *longer) <= 2);
}

TEST_CASE("charge.tree_branch_clear") {
  // another clock's branch east along row 60; ours from (20,61) to (70,64)
  ChannelGraph graph({0, 0, 50, 50}, 0.5, {});
  std::vector<unsigned char> runs(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  for (int column = 10; column <= 80; ++column) runs[static_cast<size_t>(60) * graph.columns() + column] |= 1;
  auto [net, failed] = route_matched(graph, {20, 61}, {{70, 64}}, 53, &runs);
  CHECK(failed.empty());
  CHECK_EQ(net.branches.size(), 1u);
  CHECK_EQ(static_cast<int>(net.branches[0].size()) - 1, 53);
  CHECK_EQ(charged(graph, runs, net.branches[0]), 0);
}

TEST_CASE("charge.narrow_channel") {
  // four ports across a channel two gcells wide, two partitions faster
  Problem problem = read_problem(std::string(SINOPE_SOURCE_DIR) + "/tests/cases/narrow_channel/problem");
  SynthOptions synth;
  synth.instances = 1;
  std::vector<StageTable> tables = synthesize(synth).second;
  std::cout << "unit: planning the narrow channel case" << std::endl;
  PlanResult result = plan_trunk(problem, tables, PlanOptions{});
  for (const UnbalancedPath& path : result.plan.unbalanced) {
    std::cout << "unit: unbalanced " << path.port << " " << path.reason << std::endl;
    CHECK_MSG(path.reason != "no_site", path.port + " left no_site");
  }
}
