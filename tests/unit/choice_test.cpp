// Shared levels and trim's choice
#include <cmath>
#include <iostream>
#include <string>

#include "check.h"
#include "planner.h"

using namespace sinope;

namespace {

// Two clocks of two ports each; arcs of 300 to 330 ps at SS and 165 to
// 182 ps at FF, so the bars are 30 and 17 ps
Problem two_clock_problem() {
  Problem problem;
  problem.design = "choice_top";
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk_a", "u_mux/Y", "clk_a_root", {0, 0}});
  problem.clocks.push_back({"clk_b", "u_div/Q", "clk_b_root", {0, 0}});
  for (int i = 0; i < 4; ++i) {
    std::string instance = "u_part" + std::to_string(i);
    problem.sinks.push_back({i < 2 ? "clk_a" : "clk_b", instance, "clk", "part", {0, 0}, 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.0});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

// Arrivals at SS per port (FF all equal), and no violation
Measurements arrivals(const std::vector<double>& slow) {
  Measurements measurements;
  for (size_t i = 0; i < slow.size(); ++i) {
    std::string instance = "u_part" + std::to_string(i);
    measurements.measures.push_back({instance, "clk", "func", "ss", slow[i], 15});
    measurements.measures.push_back({instance, "clk", "func", "ff", 100, 10});
  }
  measurements.limits.push_back({"func", "ss", 0, 0});
  measurements.limits.push_back({"func", "ff", 0, 0});
  return measurements;
}

ChoiceFigures figures(double skew, double level, int violations, const std::string& database) {
  ChoiceFigures made;
  made.database = database;
  made.skew = skew;
  made.level = level;
  made.violations = violations;
  return made;
}

// A plan of one clock as the test chip builds it: a root chain of two cells,
// the last shared cell driving three first repeaters and a tap, then a
// repeater and a final stage to each port
Plan chain_plan(const std::vector<double>& first_pieces) {
  Plan plan;
  plan.levels = {{"clk_a", 0, "root", "BUFx4", 1, 1},
                 {"clk_a", 1, "tree", "BUFx4", 26.5, 3},
                 {"clk_a", 2, "repeater", "BUFx4", 98.0, 1},
                 {"clk_a", 3, "final", "BUFx8", 5.0, 1}};
  auto add_node = [&](const std::string& name, int level, const std::string& cell, const std::string& parent) {
    plan.nodes.push_back({"clk_a", name, level, cell, {0, 0}, "R0", parent});
  };
  add_node("root0", 0, "BUFx16f", "-");
  add_node("l1", 1, "BUFx4", "root0");
  plan.branches.push_back({"clk_a", 0, "clk_a_root", "-", "root0", 1.0});
  plan.branches.push_back({"clk_a", 0, "root0_net", "root0", "l1", 85.0});
  plan.branches.push_back({"clk_a", 1, "l1_net", "l1", "u_div/CLK", 3.0});
  for (size_t i = 0; i < first_pieces.size(); ++i) {
    std::string rep = "b" + std::to_string(i) + "_rep", leaf = "leaf" + std::to_string(i);
    add_node(rep, 1, "BUFx4", "l1");
    add_node(leaf, 2, "BUFx8", rep);
    plan.branches.push_back({"clk_a", 1, "l1_net", "l1", rep, 26.5});
    plan.branches.push_back({"clk_a", 2, rep + "_net", rep, leaf, 98.0});
    plan.branches.push_back({"clk_a", 3, leaf + "_net", leaf, "u_part" + std::to_string(i) + "/clk", 5.0});
  }
  (void)first_pieces;
  return plan;
}

// Routed lengths: first pieces as given, repeaters as planned but the first
// one cut by 13 um, everything else as planned
std::vector<RoutedBranch> chain_routes(const Plan& plan, const std::vector<double>& first_pieces) {
  std::vector<RoutedBranch> routed;
  for (const PlanBranch& branch : plan.branches) {
    std::string load = branch.load.find('/') == std::string::npos ? branch.load + "/A" : branch.load;
    double length = branch.length;
    if (branch.net == "l1_net" && branch.load.rfind("b", 0) == 0) length = first_pieces.at(std::stoi(branch.load.substr(1)));
    if (branch.net == "b0_rep_net") length = 85.0;
    routed.push_back({branch.net, branch.driver == "-" ? "u_mux/Y" : branch.driver + "/Y", load, length});
  }
  return routed;
}

Problem chain_problem() {
  Problem problem = two_clock_problem();
  for (Sink& sink : problem.sinks) sink.clock = "clk_a";
  problem.sinks.resize(3);
  return problem;
}

bool has_record(const LevelReport& report, const std::string& record) {
  for (const std::string& each : report.records)
    if (each == record) return true;
  return false;
}

std::string all_records(const LevelReport& report) {
  std::string text;
  for (const std::string& each : report.records) text += "\n  " + each;
  return text;
}

}  // namespace

// The root chain cells are levels of one branch each, the tap makes the
// last cell shared, and the repeater pieces below it are final stages
TEST_CASE("choice.levels_as_the_judge_counts") {
  std::vector<double> pieces{26.2, 26.5, 26.9};
  Plan plan = chain_plan(pieces);
  LevelReport report = level_report(chain_problem(), plan, chain_routes(plan, pieces));
  std::cout << "unit: level records" << all_records(report) << std::endl;
  CHECK_MSG(has_record(report, "level clk_a 1 BUFx16f 1 1.000 1.000 0.00"), all_records(report));
  CHECK_MSG(has_record(report, "level clk_a 2 BUFx4 1 85.000 85.000 0.00"), all_records(report));
  CHECK_MSG(has_record(report, "level clk_a 3 BUFx4 3 26.200 26.900 2.67"), all_records(report));
  CHECK_MSG(has_record(report, "structure clk_a 3 2 yes yes met"), all_records(report));
  CHECK_MSG(has_record(report, "spread clk_a 2.67 met"), all_records(report));
  CHECK_MSG(has_record(report, "final_level clk_a 2 repeater BUFx8 3 85.000 98.000 15.29"), all_records(report));
  CHECK_MSG(has_record(report, "final_level clk_a 3 final port 3 5.000 5.000 -"), all_records(report));
  CHECK_MSG(has_record(report, "cut clk_a 2 b0_rep_net b0_rep leaf0 98.000 85.000"), all_records(report));
  CHECK_MSG(has_record(report, "final clk_a u_part0/clk 116.200"), all_records(report));
  CHECK_EQ(report.shared_levels, 3);
  CHECK_EQ(report.wide_levels, 0);
  CHECK_EQ(report.wide_final_levels, 1);
  CHECK_EQ(report.cuts, 1);

  // the refit's trigger takes the same shared levels
  std::vector<int> indices = shared_level_indices(chain_problem(), plan);
  for (size_t i = 0; i < plan.branches.size(); ++i) {
    const PlanBranch& branch = plan.branches[i];
    int expected = branch.net == "clk_a_root" ? 1 : branch.net == "root0_net" ? 2
                   : branch.net == "l1_net" && branch.load != "u_div/CLK" ? 3 : 0;
    CHECK_MSG(indices[i] == expected, branch.net + " to " + branch.load + " at shared level " +
                                          std::to_string(indices[i]) + ", expected " + std::to_string(expected));
  }
}

// A level of 26.000 and 27.301 um spreads 5.0038%. It reads 5.00 but misses
// the bar, in the report and in the choice's level figure alike.
TEST_CASE("choice.spread_held_unrounded") {
  std::vector<double> pieces{26.0, 27.301, 26.5};
  Plan plan = chain_plan(pieces);
  LevelReport report = level_report(chain_problem(), plan, chain_routes(plan, pieces));
  std::cout << "unit: widest spread " << report.widest << "%" << all_records(report) << std::endl;
  CHECK_MSG(has_record(report, "level clk_a 3 BUFx4 3 26.000 27.301 5.00"), all_records(report));
  CHECK_MSG(has_record(report, "spread clk_a 5.00 missed"), all_records(report));
  CHECK_EQ(report.wide_levels, 1);
  CHECK_MSG(report.widest > 5.0, "level figure " + std::to_string(report.widest));
  ChoiceFigures routed = figures(0.5, report.widest, 0, "routed");
  CHECK_MSG(routed.bars() == 2, "the level at 5.0038% counts as met");
}

// Each clock's own spread meets the bar, the two clocks together do not:
// clk_a at 300 and 310 ps, clk_b at 320 and 330 ps against a 30 ps bar
// (plus equal insertion delays), so 30 ps of 30 is met but 33 of 30 is not
TEST_CASE("choice.skew_over_every_clock") {
  Problem problem = two_clock_problem();
  Measurements measured = arrivals({300, 310, 322, 333});
  ChoiceFigures routed = choice_figures(problem, Plan{}, measured, "routed");
  std::cout << "unit: skew figure " << routed.skew << " at " << routed.skew_mode << " " << routed.skew_corner
            << std::endl;
  CHECK_MSG(std::fabs(routed.skew - 33.0 / 30.0) < 1e-9, "skew figure " + std::to_string(routed.skew));
  CHECK_EQ(routed.skew_corner, std::string("ss"));
  CHECK_EQ(routed.bars(), 2);
}

// The plan's case: the routed chip misses the level bar (7.09%), the rerouted
// chip meets it with a skew figure 0.6 points higher, and bars win
TEST_CASE("choice.bars_beat_skew") {
  ChoiceFigures routed = figures(0.400, 7.09, 0, "routed"), rerouted = figures(0.406, 1.21, 0, "refit");
  Choice choice = choose(routed, &rerouted);
  CHECK_EQ(choice.kept, std::string("refit"));
  CHECK_EQ(choice.reason, std::string("bars"));
}

// R27's case: both miss the skew bar, 105.0% routed against 112.1% rerouted
TEST_CASE("choice.lower_skew_kept") {
  ChoiceFigures routed = figures(1.050, 3.15, 0, "routed"), rerouted = figures(1.121, 3.15, 0, "refit");
  Choice choice = choose(routed, &rerouted);
  CHECK_EQ(choice.kept, std::string("routed"));
  CHECK_EQ(choice.reason, std::string("skew"));
  Choice reverse = choose(rerouted, &routed);
  CHECK_EQ(reverse.kept, std::string("refit"));
  Choice tie = choose(routed, &routed);
  CHECK_EQ(tie.kept, std::string("routed"));
  CHECK_EQ(tie.reason, std::string("tie"));
  Choice none = choose(routed, nullptr, "reroute_failed");
  CHECK_EQ(none.kept, std::string("routed"));
  CHECK_EQ(none.reason, std::string("reroute_failed"));
}

// Equal bars, the rerouted chip's skew figure lower, but u_part1 routes
// 0.5 ps later past its latest arrival: the grown excess counts as a
// violation and the routed chip is kept. Without ceiling records the
// rerouted chip is kept as before.
TEST_CASE("choice.grown_excess_counts") {
  Problem problem = two_clock_problem();
  Measurements before = arrivals({300, 310, 320, 325}), after = arrivals({300, 310.5, 318, 320});
  ChoiceFigures routed = choice_figures(problem, Plan{}, before, "routed");
  ChoiceFigures rerouted = choice_figures(problem, Plan{}, after, "refit");
  CHECK_MSG(rerouted.skew < routed.skew, "the rerouted chip is not better on skew, so the case proves nothing");
  CHECK_EQ(choose(routed, &rerouted).kept, std::string("refit"));
  CHECK_EQ(grown_ceiling_excess(before, after), 0);

  for (Measurements* each : {&before, &after})
    for (const std::string& corner : {"ss", "ff"})
      for (int i = 0; i < 4; ++i)
        each->port_ceilings.push_back({"u_part" + std::to_string(i), "clk", "func", corner, corner == std::string("ss") ? 310.0 : 200.0, "in_data"});
  int grown = grown_ceiling_excess(before, after);
  std::cout << "unit: " << grown << " port, mode and corner with a grown excess" << std::endl;
  CHECK_EQ(grown, 1);
  rerouted.violations += grown;
  Choice choice = choose(routed, &rerouted);
  CHECK_EQ(choice.kept, std::string("routed"));
  CHECK_EQ(choice.reason, std::string("bars"));
}
