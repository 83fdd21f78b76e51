// Root stage cases
#include <algorithm>
#include <cmath>
#include <iostream>
#include <map>
#include <regex>
#include <set>

#include "check.h"
#include "planner.h"
#include "root_routes.h"
#include "stage_grid.h"
#include "trunk.h"

using namespace sinope;
using namespace root_routes;

namespace {

const std::vector<int> coarse_detours = {0, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256};

// Plan with its progress lines
struct Logged {
  Plan plan;
  std::vector<std::string> log;
};

Logged plan_logged(const Problem& problem, const std::vector<StageTable>& tables, PlanOptions options) {
  Logged out;
  options.progress = [&out](const std::string& line) { out.log.push_back(line); };
  out.plan = plan_trunk(problem, tables, options).plan;
  for (const std::string& line : out.log)
    if (line.rfind("fit: root stage", 0) == 0 || line.rfind("fit: predicted", 0) == 0 ||
        line.rfind("warning:", 0) == 0 || line.rfind("unbalanced", 0) == 0)
      std::cout << "unit: " << line << std::endl;
  return out;
}

// Route detours the fit chose for each clock, in the order it chose them
std::map<std::string, std::vector<int>> fitted_detours(const std::vector<std::string>& log) {
  std::map<std::string, std::vector<int>> detours;
  std::regex pattern("fit: root stage of (\\S+):.*route detour (\\d+) steps");
  std::smatch found;
  for (const std::string& line : log)
    if (std::regex_search(line, found, pattern)) detours[found[1]].push_back(std::stoi(found[2]));
  return detours;
}

// Last spread the fit reports, in ps; negative when none
double reported_spread(const std::vector<std::string>& log) {
  double spread = -1;
  std::regex pattern("fit: predicted spread ([0-9.]+) ps");
  std::smatch found;
  for (const std::string& line : log)
    if (std::regex_search(line, found, pattern)) spread = std::stod(found[1]);
  return spread;
}

// Widest spread of predicted latencies over every mode and corner, over the
// ports that have a final stage
double predicted_spread(const Plan& plan) {
  std::set<std::string> left;
  for (const UnbalancedPath& path : plan.unbalanced)
    if (path.reason != "final_out_of_range") left.insert(path.port);
  std::map<std::pair<std::string, std::string>, std::pair<double, double>> range;
  for (const Prediction& prediction : plan.predictions) {
    if (left.count(prediction.instance + "/" + prediction.pin)) continue;
    auto found = range.emplace(std::make_pair(prediction.mode, prediction.corner),
                               std::make_pair(prediction.latency, prediction.latency));
    found.first->second.first = std::min(found.first->second.first, prediction.latency);
    found.first->second.second = std::max(found.first->second.second, prediction.latency);
  }
  double widest = 0;
  for (const auto& [scenario, low_high] : range) widest = std::max(widest, low_high.second - low_high.first);
  return widest;
}

bool has_line(const std::vector<std::string>& log, const std::string& text) {
  for (const std::string& line : log)
    if (line.find(text) != std::string::npos) return true;
  return false;
}

std::string show_list(const std::vector<int>& values) {
  std::string text;
  for (int value : values) text += (text.empty() ? "" : " ") + std::to_string(value);
  return text.empty() ? "none" : text;
}

// Output slew of one piece of wire, a driver into a load, at the worst corner
double piece_slew(const std::vector<StageModel>& models, const std::string& driver, const std::string& load,
                  double length, double input_slew) {
  double worst = 0;
  for (const StageModel& model : models) {
    const StageGrid* grid = model.grid(driver, 1);
    if (!grid || !model.cell(load)) return 1e30;
    double capacitance = std::max(model.cell(load)->input_capacitance, grid->loads.front());
    double slew = std::clamp(input_slew, grid->slews.front(), grid->slews.back());
    auto found = grid->lookup(std::max(length, grid->lengths.front()), capacitance, slew);
    if (!found) return 1e30;
    worst = std::max(worst, found->second);
  }
  return worst;
}

}  // namespace

// One clock on an open 216 by 108 um die, its root route about 110 um
// long, at the default slew limit of 60 ps. No cell drives that far
// within 30 ps of slew, even at the table's smallest input slew, while a
// BUFx8 drives it alone within 60 ps. So the root route takes a repeater
// only because its slew is held to half the limit, and every piece must
// end within 30 ps, driven at 30 ps as the piece ahead leaves it.
TEST_CASE("root.route_half_slew") {
  Problem problem;
  problem.design = "half_top";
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
  for (auto [instance, x] : {std::pair<std::string, double>{"u_part0", 100.0}, {"u_part1", 117.28}}) {
    problem.sinks.push_back({"clk", instance, "clk", "part_a", {x, 60.0}, 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  std::vector<StageTable> tables = synthesize({}).second;
  std::vector<StageModel> models;
  for (const StageTable& table : tables) models.emplace_back(table);
  PlanOptions options;
  double half = 0.5 * options.slew_limit;

  std::cout << "unit: planning one clock with a root route of about 110 um" << std::endl;
  Logged result = plan_logged(problem, tables, options);
  std::map<std::string, std::string> cells;
  for (const PlanNode& node : result.plan.nodes) cells[node.name] = node.cell;
  std::vector<PlanBranch> pieces = root_route_branches(result.plan, "clk", options.prefix);
  CHECK_MSG(!pieces.empty(), "no root route in the plan");
  CHECK_MSG(cells.count(pieces.back().load), "the root route ends at " + pieces.back().load);
  double length = 0;
  for (const PlanBranch& piece : pieces) length += piece.length;
  std::string top = cells[pieces.back().load];
  std::cout << "unit: root route of " << length << " um in " << pieces.size() << " pieces into " << top << std::endl;

  // check that the route needs a repeater under half the limit only
  std::string alone;
  for (const CellInfo& cell : tables.front().cells) {
    double least = piece_slew(models, cell.master, top, length, 0);
    double full = piece_slew(models, cell.master, top, length, options.slew_limit);
    std::cout << "unit: " << cell.master << " alone ends at " << least << " ps at best, " << full
              << " ps driven at the limit" << std::endl;
    CHECK_MSG(least > half, cell.master + " drives the whole route within half the limit, so the case proves nothing");
    if (full <= options.slew_limit) alone = cell.master;
  }
  CHECK_MSG(!alone.empty(), "no cell drives the route alone within the limit, so the case proves nothing");

  // check the repeaters and every piece's slew
  CHECK_MSG(pieces.size() >= 2, "the root route has no repeater, though " + alone + " alone meets only the full limit");
  for (const PlanBranch& piece : pieces) {
    double slew = piece_slew(models, cells[piece.driver], cells[piece.load], piece.length, half);
    std::cout << "unit: " << piece.net << ": " << piece.length << " um from " << cells[piece.driver] << " into "
              << cells[piece.load] << " ends at " << slew << " ps" << std::endl;
    CHECK_MSG(slew <= half + 1e-9, piece.net + " ends at " + check::show(slew) + " ps, over half the limit");
  }
}

// Two clocks with roots 4 um apart, clk2 above clk, each to two ports far
// right. The fit scores detours on the coarse list first and then every
// step around the best, so a plan can build a detour off the list. The
// detour that each route is built with must be the one the fit chose, and
// the plan's predicted spread must be no worse than the one the fit
// reports, within 0.5 ps: the fit times each final stage from its gcell
// steps and the plan times it as built, a few tenths of a ps apart.
TEST_CASE("root.detour_off_list") {
  // at 57 and 61 um both detours fell on the coarse list once the reaches
  // left a gcell for the stubs
  Problem problem = two_clock_problem(56.0, 60.0);
  std::vector<StageTable> tables = synthesize({}).second;
  PlanOptions options;
  std::cout << "unit: planning two clocks with clk2 above clk" << std::endl;
  Logged result = plan_logged(problem, tables, options);
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  std::map<std::string, std::vector<int>> fitted = fitted_detours(result.log);

  // compare each built detour with the fit's last choice
  std::vector<int> off_list;
  for (const Clock& clock : problem.clocks) {
    int built = root_detour(graph, result.plan, clock, options.prefix);
    std::cout << "unit: " << clock.name << " root route built with a detour of " << built << " steps, fitted "
              << show_list(fitted[clock.name]) << std::endl;
    CHECK_MSG(built >= 0, clock.name + ": the root route is not one path");
    CHECK_MSG(!fitted[clock.name].empty(), "the log gives no root stage of " + clock.name);
    CHECK_MSG(built == fitted[clock.name].back(),
              clock.name + ": built with a detour of " + std::to_string(built) + " steps, fitted " +
                  std::to_string(fitted[clock.name].back()));
    CHECK_MSG(built <= coarse_detours.back(), clock.name + ": detour beyond the list");
    if (std::find(coarse_detours.begin(), coarse_detours.end(), built) == coarse_detours.end()) off_list.push_back(built);
  }
  CHECK_MSG(!off_list.empty(), "every detour is on the coarse list");

  // compare the predicted spread with the reported one
  double reported = reported_spread(result.log), predicted = predicted_spread(result.plan);
  std::cout << "unit: predicted spread " << predicted << " ps, reported " << reported << " ps" << std::endl;
  CHECK_MSG(reported >= 0, "the log reports no spread");
  CHECK_MSG(predicted <= reported + 0.5, "predicted spread " + check::show(predicted) + " ps against " +
                                             check::show(reported) + " ps reported");
}

// The root of clk sits at the closed end of a channel three gcells wide and
// 100 um long, between two partitions whose ports face into it, so its
// tree stands in the channel too. clk2 comes in from the bottom edge 60 ps
// later at SS and 45 ps later at FF, a pair that wire fits better than
// cells, so the first fit asks clk for a long detour. Once the root cells
// stand, the channel has no room for it: the fit must cap clk's detours and
// run again, and the plan must build the detour it finally chose.
namespace {

Problem dead_end_problem() {
  Problem problem;
  problem.design = "dead_end_top";
  problem.die = {0, 0, 259.2, 120.96};
  problem.core = {2.16, 2.16, 257.04, 118.8};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {3.0, 59.4}});
  problem.clocks.push_back({"clk2", "u_divbuf/Y", "clk2_root", {120.0, 3.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  problem.root_arrivals.push_back({"clk2", "func", "ss", 140.0, 22.0});
  problem.root_arrivals.push_back({"clk2", "func", "ff", 90.0, 13.0});
  struct Part {
    std::string clock;
    Box box;
    Point pin;
    char side;
  };
  std::vector<Part> parts = {{"clk", {0, 0, 100.44, 56.16}, {50.22, 56.16}, 'N'},
                             {"clk", {0, 62.64, 100.44, 120.96}, {50.22, 62.64}, 'S'},
                             {"clk2", {200, 70, 230, 90}, {200, 80}, 'W'},
                             {"clk2", {200, 20, 230, 40}, {200, 30}, 'W'}};
  for (size_t i = 0; i < parts.size(); ++i) {
    std::string instance = "u_p" + std::to_string(i);
    problem.sinks.push_back({parts[i].clock, instance, "clk", "part_a", parts[i].pin, parts[i].side, "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
    problem.obstacles.push_back({"partition", instance, parts[i].box});
  }
  return problem;
}

}  // namespace

TEST_CASE("root.detour_capped") {
  Problem problem = dead_end_problem();
  std::vector<StageTable> tables = synthesize({}).second;
  PlanOptions options;
  std::cout << "unit: planning a root at the closed end of a narrow channel" << std::endl;
  Logged result = plan_logged(problem, tables, options);
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  std::map<std::string, std::vector<int>> fitted = fitted_detours(result.log);

  // check that no detour was dropped
  CHECK_MSG(!has_line(result.log, "no room for the root route's detour"),
            "the plan left a root route short of its detour");

  // compare each built route with its fit and its level
  std::map<std::string, double> level_length;
  for (const PlanLevel& level : result.plan.levels)
    if (level.kind == "root") level_length[level.clock] = level.length;
  for (const Clock& clock : problem.clocks) {
    int built = root_detour(graph, result.plan, clock, options.prefix);
    double length = 0;
    for (const PlanBranch& piece : root_route_branches(result.plan, clock.name, options.prefix)) length += piece.length;
    std::cout << "unit: " << clock.name << " root route built " << length << " um with a detour of " << built
              << " steps, fitted " << show_list(fitted[clock.name]) << ", root level " << level_length[clock.name]
              << " um" << std::endl;
    CHECK_MSG(!fitted[clock.name].empty(), "the log gives no root stage of " + clock.name);
    CHECK_MSG(built == fitted[clock.name].back(),
              clock.name + ": built with a detour of " + std::to_string(built) + " steps, fitted " +
                  std::to_string(fitted[clock.name].back()));

    // allow a gcell at each end, where a pin may lie off its cell's gcell
    CHECK_MSG(level_length.count(clock.name), "no root level for " + clock.name);
    CHECK_MSG(std::fabs(level_length[clock.name] - length) <= 2 * problem.gcell,
              clock.name + ": root level of " + check::show(level_length[clock.name]) + " um against " +
                  check::show(length) + " um built");
  }

  // check that the first fit asked more than the channel gave
  const std::vector<int>& dead_end = fitted["clk"];
  CHECK_MSG(dead_end.size() >= 2 && dead_end.front() > dead_end.back(),
            "clk's detours were fitted as " + show_list(dead_end) + ", so the case proves nothing");
}

namespace {

// Mux, divider and divider buffer of the test chip at SS, as a cell model
// timed them (0.10 fF/um of wire): the roots bare, and with 2.1857 and
// 8.1857 fF on one root net at a time
Problem probed_roots(bool mutual = false) {
  Problem problem;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks = {{"clk", "u_clkmux/Y", "clk_root", {10, 10}}, {"clk_div2", "u_clkdiv_buf/Y", "clk_div2_root", {10, 20}}};
  problem.root_arrivals = {{"clk", "func", "ss", 30.54, 10}, {"clk_div2", "func", "ss", 148.72, 10},
                           {"clk", "func", "ff", 20, 6}, {"clk_div2", "func", "ff", 80, 6}};
  auto probe = [&](const char* clock, const char* probed, double first, double second) {
    problem.root_probes.push_back({clock, "func", "ss", probed, 2.1857, first, 12});
    problem.root_probes.push_back({clock, "func", "ss", probed, 8.1857, second, 16});
  };
  probe("clk", "clk", 37.86, 57.38);
  probe("clk", "clk_div2", mutual ? 30.60 : 30.54, mutual ? 30.70 : 30.54);
  probe("clk_div2", "clk", 161.58, 193.69);
  probe("clk_div2", "clk_div2", 153.24, 164.96);
  return problem;
}

}  // namespace

// Every root is timed from the loads on every root net. Probing both nets at
// once and scaling by the divided clock's own load put its root 9.83 ps late
// in case A and 25.77 ps early in case B.
TEST_CASE("root.probes_per_net") {
  Problem problem = probed_roots();
  std::vector<StageModel> models;
  Timer timer(problem, models);
  struct Case {
    const char* name;
    double clk_load, div2_load, clk_truth, div2_truth, tolerance;
  };
  const Case cases[] = {
      {"A", 0.7065, 2.3857, 32.90, 157.86, 0.1},
      {"B", 7.1857, 2.3857, 54.16, 193.46, 0.25},
      {"A mirrored", 2.3857, 0.7065, 38.53, 164.20, 0.1},
  };
  for (const Case& each : cases) {
    RootLoads loads{{"clk", each.clk_load}, {"clk_div2", each.div2_load}};
    double clk = timer.root_loaded("clk", 0, 0, loads).first;
    double div2 = timer.root_loaded("clk_div2", 0, 0, loads).first;
    std::cout << "unit: case " << each.name << " clk " << clk << " ps, clk_div2 " << div2 << " ps" << std::endl;
    CHECK_MSG(std::fabs(clk - each.clk_truth) < each.tolerance, std::string("case ") + each.name + " clk at " + check::show(clk));
    CHECK_MSG(std::fabs(div2 - each.div2_truth) < each.tolerance,
              std::string("case ") + each.name + " clk_div2 at " + check::show(div2) + " against " + check::show(each.div2_truth));
  }

  // case C: a refit that swaps the functional clock's BUFx24 for a BUFx2
  // moves the divided root by -9.81 ps, with its own load unchanged
  double before = timer.root_loaded("clk_div2", 0, 0, {{"clk", 2.3857}, {"clk_div2", 2.3857}}).first;
  double after = timer.root_loaded("clk_div2", 0, 0, {{"clk", 0.7065}, {"clk_div2", 2.3857}}).first;
  std::cout << "unit: case C moves clk_div2 by " << after - before << " ps" << std::endl;
  CHECK_NEAR(after - before, -9.81, 0.1);

  // no probes at a corner: the bare arrival whatever the load
  CHECK_NEAR(timer.root_loaded("clk_div2", 0, 1, {{"clk", 5}, {"clk_div2", 5}}).first, 80.0, 1e-9);
}

TEST_CASE("root.probe_order") {
  Problem problem = probed_roots();
  std::swap(problem.clocks[0], problem.clocks[1]);
  std::vector<StageModel> models;
  Timer timer(problem, models);
  std::vector<std::string> order = timer.root_order();
  CHECK_EQ(order.size(), size_t(2));
  CHECK_EQ(order.front(), std::string("clk"));

  // a root timed with its placed load, away from both probes, is no
  // dependence: on arrangement one clk's record read 40.09 ps and both
  // probes on clk_div2's net 32.54
  Problem placed = probed_roots();
  placed.root_arrivals[0].arrival = 40.09;
  Timer offset(placed, models);
  CHECK_EQ(offset.root_order().front(), std::string("clk"));

  // two roots that move each other are refused, naming both
  Problem mutual = probed_roots(true);
  Timer both(mutual, models);
  CHECK_THROWS_AS(both.root_order(), std::runtime_error,
                  CHECK(std::string(error.what()).find("clk and clk_div2 depend on each other") != std::string::npos));
}

// The clock port of u_p0 opens into the top row of a channel four gcells
// wide that u_p0 itself closes, so the port's leaf stands three gcells out
// in that row. u_p0 comes 3.0 ps early at SS and 2.4 ps at FF, a pair that
// wire fits better than cells, so the fit asks for a wire with detours. It
// bounds that wire by the room for detours alone (43 steps), while the
// build keeps every detour a gcell clear of the pins of the cell that
// drives it, which from the channel's top row almost no detour can do. So
// the fitted stages cannot be built, and the port lands more than 0.5 ps
// further from the target than fitted. The plan warns with both distances,
// fits and builds again at most twice, and keeps the build whose worst port
// lies nearest the target.
namespace {

Problem closed_channel_problem() {
  Problem problem;
  problem.design = "closed_channel_top";
  problem.die = {0, 0, 216, 108};
  problem.core = {2.16, 2.16, 213.84, 105.84};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {200.0, 56.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  struct Part {
    Box box;
    Point pin;
    double early_ss, early_ff;
  };
  // the channel runs from x 64.8 to 172.8 um between y 51.84 and 60.48 um
  std::vector<Part> parts = {{{0, 0, 64.8, 108}, {64.8, 59.4}, 3.0, 2.4},
                             {{64.8, 60.48, 172.8, 108}, {172.8, 84.24}, 0, 0},
                             {{64.8, 0, 172.8, 51.84}, {172.8, 25.92}, 0, 0}};
  for (size_t i = 0; i < parts.size(); ++i) {
    std::string instance = "u_p" + std::to_string(i);
    problem.sinks.push_back({"clk", instance, "clk", "part_a", parts[i].pin, 'E', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300 - parts[i].early_ss, 330 - parts[i].early_ss, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165 - parts[i].early_ff, 182 - parts[i].early_ff, 2.0});
    problem.obstacles.push_back({"partition", instance, parts[i].box});
  }
  return problem;
}

}  // namespace

TEST_CASE("root.moved_final_rebuilt") {
  Problem problem = closed_channel_problem();
  std::vector<StageTable> tables = synthesize({}).second;
  PlanOptions options;
  Logged result = plan_logged(problem, tables, options);
  std::regex moved("final stage built ([0-9.]+) ps from the target, ([0-9.]+) ps as fitted");
  std::regex build("^fit: build ([0-9]+) moved ([0-9]+) ports off their fitted stages, worst port ([0-9.]+) ps");
  std::regex kept("^fit: build ([0-9]+) of ([0-9]+) kept");
  int warnings = 0, kept_build = 0, builds = 0;
  std::map<int, double> worst;
  for (const std::string& line : result.log) {
    if (line.rfind("fit: build", 0) == 0 || line.find("as fitted") != std::string::npos)
      std::cout << "unit: " << line << std::endl;
    std::smatch match;
    if (std::regex_search(line, match, moved)) {
      ++warnings;
      CHECK_MSG(std::stod(match[1]) > std::stod(match[2]) + 0.5, line);
    }
    if (std::regex_search(line, match, build)) worst[std::stoi(match[1])] = std::stod(match[3]);
    if (std::regex_search(line, match, kept)) kept_build = std::stoi(match[1]), builds = std::stoi(match[2]);
  }
  CHECK_MSG(warnings > 0, "no port was built off its fitted stage, so the case proves nothing");
  CHECK_MSG(builds >= 2 && builds <= 3, "builds made: " + std::to_string(builds));
  CHECK_MSG(kept_build >= 1 && worst.count(kept_build), "no kept build logged");
  for (const auto& [each, distance] : worst) {
    std::cout << "unit: build " << each << " worst port " << distance << " ps" << std::endl;
    CHECK_MSG(distance >= worst[kept_build] - 1e-9, "build " + std::to_string(each) + " is nearer than the kept one");
  }

}

// Root loads past the second probe load are timed along the probes' line
// with a warning for every root net, mode and corner, giving both loads
TEST_CASE("root.probes_beyond_second_load") {
  Problem problem = dead_end_problem();
  for (const RootArrival& arrival : std::vector<RootArrival>(problem.root_arrivals))
    for (const Clock& probed : problem.clocks) {
      bool own = probed.name == arrival.clock;
      problem.root_probes.push_back({arrival.clock, arrival.mode, arrival.corner, probed.name, 0.3,
                                     arrival.arrival + (own ? 1.0 : 0.0), arrival.slew});
      problem.root_probes.push_back({arrival.clock, arrival.mode, arrival.corner, probed.name, 0.6,
                                     arrival.arrival + (own ? 1.8 : 0.0), arrival.slew});
    }
  std::vector<StageTable> tables = synthesize({}).second;
  Logged result = plan_logged(problem, tables, PlanOptions{});
  std::regex past("root net (\\S+) of (\\S+) carries ([0-9.]+) fF in func (ss|ff), past the second probe load of 0.600 fF");
  std::set<std::string> warned;
  for (const std::string& line : result.log) {
    std::smatch match;
    if (!std::regex_search(line, match, past)) continue;
    std::cout << "unit: " << line << std::endl;
    CHECK_MSG(std::stod(match[3]) > 0.6, line);
    warned.insert(std::string(match[2]) + " " + std::string(match[4]));
  }
  for (const Clock& clock : problem.clocks)
    for (const char* corner : {"ss", "ff"})
      CHECK_MSG(warned.count(clock.name + " " + corner), "no warning for " + clock.name + " at " + corner);
}
