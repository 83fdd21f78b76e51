// Whole-plan cases
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <filesystem>
#include <iostream>
#include <map>
#include <set>

#include "check.h"
#include "planner.h"
#include "stage_grid.h"

using namespace sinope;

namespace {

PlanOptions quiet_options() {
  PlanOptions options;
  options.progress = nullptr;
  return options;
}

std::string show_ports(const std::set<std::string>& ports) {
  std::string text;
  for (const std::string& port : ports) text += (text.empty() ? "" : " ") + port;
  return text.empty() ? "none" : text;
}

// Placement blockages over the whole core but the given windows, which must
// not overlap in x
std::vector<Obstacle> blocked_but(const Box& core, std::vector<Box> windows) {
  std::sort(windows.begin(), windows.end(), [](const Box& a, const Box& b) { return a.x0 < b.x0; });
  std::vector<Obstacle> blockages;
  double left = core.x0;
  int count = 0;
  auto add = [&](double x0, double y0, double x1, double y1) {
    if (x1 > x0 && y1 > y0) blockages.push_back({"place_blockage", "pblk" + std::to_string(count++), {x0, y0, x1, y1}});
  };
  for (const Box& window : windows) {
    add(left, core.y0, window.x0, core.y1);
    add(window.x0, core.y0, window.x1, window.y0);
    add(window.x0, window.y1, window.x1, core.y1);
    left = window.x1;
  }
  add(left, core.y0, core.x1, core.y1);
  return blockages;
}

}  // namespace

// Two ports of one clock on 2.16 um gcells (25 by 10), with sites left only
// near each port and at one pocket between them. The pocket holds a single
// site, whose BUFx12f pin lies on the left edge of gcell (12,6), at
// x = 0.081 + 470 * 0.054 + 0.459 = 25.92 um, which computes to
// 25.919999999999998 in doubles. A routing blockage removes gcell (12,6)
// alone. The pin counts in (12,6), as the database's integer units put it,
// so the pocket is off the channels and the tree must not use it. When the
// pin rounded into (11,6), a tree node was sited in the pocket and both
// ports were left unbalanced.
TEST_CASE("plan.pin_on_gcell_edge") {
  auto [synthetic, tables] = synthesize({});
  Problem problem;
  problem.design = "pocket_top";
  problem.die = {0, 0, 54.0, 21.6};
  problem.core = {0.081, 0, 54.0, 21.6};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {0.081, 0};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {1.0, 10.8}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  for (auto [instance, x] : {std::pair<std::string, double>{"u_left", 9.7}, {"u_right", 43.5}}) {
    problem.sinks.push_back({"clk", instance, "clk", "part_a", {x, 2.0}, 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }

  // leave sites near the ports and one site in the pocket
  Box pocket{25.461, 13.77, 26.379, 14.04};
  problem.obstacles = blocked_but(problem.core, {{6.48, 0, 12.96, 12.96}, pocket, {41.04, 0, 47.52, 12.96}});
  problem.obstacles.push_back({"route_blockage", "rblk0", {26.0, 12.96, 28.0, 15.12}});

  // the pin computes short of the edge and still counts in the removed gcell
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  Point pin{problem.row_origin.x + 470 * problem.site_width + 0.918 / 2, pocket.y0 + 0.135};
  CHECK_MSG(pin.x < 25.92, "the pocket pin no longer computes short of the gcell edge");
  CHECK_MSG(graph.gcell_at(pin) == (Gcell{12, 6}), "the pocket pin does not count in gcell (12,6)");
  CHECK(!graph.is_free({12, 6}));
  CHECK(graph.is_free({11, 6}));

  std::cout << "unit: planning the pocket problem" << std::endl;
  PlanResult result = plan_trunk(problem, tables, quiet_options());
  for (const UnbalancedPath& path : result.plan.unbalanced)
    CHECK_MSG(false, path.port + " left unbalanced: " + path.reason + " " + path.detail);
  for (const PlanNode& node : result.plan.nodes)
    CHECK_MSG(!(node.position.x < pocket.x1 && node.position.x + 0.1 > pocket.x0 && node.position.y == pocket.y0),
              node.name + " sited in the pocket");
}

// Nine partitions, the first three ports of clk 30 ps later at SS only, and
// every FF arc narrowed to a 10 ps spread about its midrange. The skew bars
// are then 38 ps at SS and 10 ps at FF, so the limits are 9.5 ps and 2.5 ps,
// and a port 3 to 9 ps from the target is listed at FF but not at SS.
TEST_CASE("plan.final_out_of_range_per_corner") {
  SynthOptions options;
  options.instances = 9;
  options.seed = 2;
  options.blockages = 0;
  auto [problem, tables] = synthesize(options);

  // slow three ports at SS and narrow the FF arcs
  std::set<std::string> slow;
  for (const Sink& sink : problem.sinks)
    if (sink.clock == problem.clocks.front().name && slow.size() < 3) slow.insert(sink.instance);
  for (SinkArc& arc : problem.sink_arcs) {
    if (arc.corner == "ss" && slow.count(arc.instance)) arc.min_path += 30, arc.max_path += 30;
    if (arc.corner == "ff") {
      double middle = (arc.min_path + arc.max_path) / 2;
      arc.min_path = middle - 5, arc.max_path = middle + 5;
    }
  }
  std::map<std::string, double> bar;
  for (const SinkArc& arc : problem.sink_arcs) bar[arc.corner] = std::max(bar[arc.corner], arc.max_path - arc.min_path);
  CHECK_NEAR(bar["ss"], 38.0, 1e-9);
  CHECK_NEAR(bar["ff"], 10.0, 1e-9);

  std::cout << "unit: planning nine partitions with narrow FF arcs" << std::endl;
  PlanResult result = plan_trunk(problem, tables, quiet_options());
  const Plan& plan = result.plan;
  CHECK_EQ(plan.targets.size(), problem.modes.size() * problem.corners.size());

  // apply the rule to every port: its largest error, against its own corner's limit
  std::map<std::pair<std::string, std::string>, double> target;
  for (const PlanTarget& each : plan.targets) target[{each.mode, each.corner}] = each.latency;
  std::map<std::string, std::pair<double, std::string>> worst;
  for (const Prediction& prediction : plan.predictions) {
    std::string port = prediction.instance + "/" + prediction.pin;
    double error = std::fabs(prediction.latency - target.at({prediction.mode, prediction.corner}));
    if (!worst.count(port) || error > worst[port].first) worst[port] = {error, prediction.corner};
  }
  CHECK_EQ(worst.size(), problem.sinks.size());
  std::set<std::string> expected, between;
  for (const auto& [port, error] : worst) {
    double limit = std::max(1.0, bar[error.second] / 4);
    if (error.first > limit) expected.insert(port);
    double other = std::max(1.0, bar[error.second == "ss" ? "ff" : "ss"] / 4);
    if ((error.first > limit) != (error.first > other)) between.insert(port);
    std::cout << "unit: " << port << " " << error.first << " ps at " << error.second << ", limit " << limit
              << " ps" << std::endl;
  }

  std::set<std::string> listed;
  for (const UnbalancedPath& path : plan.unbalanced)
    if (path.reason == "final_out_of_range") listed.insert(path.port);
  CHECK_MSG(!between.empty(), "no port lies between the two corners' limits, so the case proves nothing");
  CHECK_MSG(listed == expected, "listed " + show_ports(listed) + ", expected " + show_ports(expected));
}

namespace {

// Ports listed final_out_of_range against a bar per corner; a port listed
// with another reason has no final stage and keeps that reason alone
std::set<std::string> out_of_range(const Plan& plan, std::map<std::string, double> bar) {
  std::map<std::pair<std::string, std::string>, double> target;
  for (const PlanTarget& each : plan.targets) target[{each.mode, each.corner}] = each.latency;
  std::set<std::string> other;
  for (const UnbalancedPath& path : plan.unbalanced)
    if (path.reason != "final_out_of_range") other.insert(path.port);
  std::map<std::string, std::pair<double, std::string>> worst;
  for (const Prediction& prediction : plan.predictions) {
    std::string port = prediction.instance + "/" + prediction.pin;
    if (other.count(port)) continue;
    double error = std::fabs(prediction.latency - target.at({prediction.mode, prediction.corner}));
    if (!worst.count(port) || error > worst[port].first) worst[port] = {error, prediction.corner};
  }
  std::set<std::string> ports;
  for (const auto& [port, error] : worst)
    if (error.first > std::max(1.0, bar[error.second] / 4)) ports.insert(port);
  return ports;
}

}  // namespace

// Nine partitions with sink_skew records. At FF every sink
// gives 24 ps against arcs 10 ps wide, so the bar is 24 ps (limit 6 ps). At
// SS every sink gives 5 ps but u_part0, whose arcs span 30 ps, so the bar is
// 30 ps (limit 7.5 ps). Arcs alone would give 38 and 10 ps, and sink_skew
// alone 5 and 24 ps. SEED=N in the environment plans seed N instead; on
// seed 7 u_part7's lower edge lies on a gcell centre line.
TEST_CASE("plan.final_out_of_range_sink_skew") {
  SynthOptions options;
  options.instances = 9;
  // Seed 2 no longer leaves a port between the limits since one net's loads
  // are kept apart; seed 4 leaves three against the arcs and two against
  // sink_skew alone
  options.seed = 4;
  if (const char* seed = std::getenv("SEED")) options.seed = static_cast<unsigned>(std::stoul(seed));
  std::cout << "unit: seed " << options.seed << std::endl;
  options.blockages = 0;
  auto [problem, tables] = synthesize(options);

  // slow three ports at SS, narrow the FF arcs, give the skews
  std::set<std::string> slow;
  for (const Sink& sink : problem.sinks)
    if (sink.clock == problem.clocks.front().name && slow.size() < 3) slow.insert(sink.instance);
  CHECK(slow.count("u_part0"));
  for (SinkArc& arc : problem.sink_arcs) {
    if (arc.corner == "ss" && slow.count(arc.instance)) arc.min_path += 30, arc.max_path += 30;
    if (arc.corner == "ff") {
      double middle = (arc.min_path + arc.max_path) / 2;
      arc.min_path = middle - 5, arc.max_path = middle + 5;
      arc.internal_skew = 24;
    }
    if (arc.corner == "ss" && arc.instance != "u_part0") arc.internal_skew = 5;
  }
  std::map<std::string, double> bar{{"ss", 30}, {"ff", 24}}, spans, given;
  for (const SinkArc& arc : problem.sink_arcs) {
    spans[arc.corner] = std::max(spans[arc.corner], arc.max_path - arc.min_path);
    if (arc.internal_skew >= 0) given[arc.corner] = std::max(given[arc.corner], arc.internal_skew);
  }
  CHECK_NEAR(spans["ss"], 38.0, 1e-9);
  CHECK_NEAR(spans["ff"], 10.0, 1e-9);
  CHECK_NEAR(given["ss"], 5.0, 1e-9);
  CHECK_NEAR(given["ff"], 24.0, 1e-9);

  // pass the skews through the problem file, as extract gives them
  std::string path = (std::filesystem::current_path() / "sink_skew_nine.problem").string();
  write_problem(problem, path);
  problem = read_problem(path);

  std::cout << "unit: planning nine partitions with sink_skew records" << std::endl;
  PlanResult result = plan_trunk(problem, tables, quiet_options());
  const Plan& plan = result.plan;
  CHECK_EQ(plan.targets.size(), problem.modes.size() * problem.corners.size());

  // check that every port reaches the channel, with no blockage in the problem
  for (const UnbalancedPath& path : plan.unbalanced)
    CHECK_MSG(path.reason != "blocked_channel", path.port + " is listed blocked_channel: " + path.detail);

  std::set<std::string> listed;
  for (const UnbalancedPath& path : plan.unbalanced)
    if (path.reason == "final_out_of_range") listed.insert(path.port);
  std::set<std::string> expected = out_of_range(plan, bar);
  std::cout << "unit: listed " << show_ports(listed) << ", arcs alone would list " << show_ports(out_of_range(plan, spans))
            << ", sink_skew alone " << show_ports(out_of_range(plan, given)) << std::endl;
  CHECK_MSG(listed == expected, "listed " + show_ports(listed) + ", expected " + show_ports(expected));
  CHECK_MSG(out_of_range(plan, spans) != expected, "arcs alone give the same ports, so the case proves nothing");
  CHECK_MSG(out_of_range(plan, given) != expected, "sink_skew alone gives the same ports, so the case proves nothing");
}

namespace {

bool same_point(Point a, Point b) { return std::fabs(a.x - b.x) < 1e-6 && std::fabs(a.y - b.y) < 1e-6; }

// Shortest way along a net's segments between two points, as the points
// passed; empty if there is none
std::vector<Point> along_segments(const std::vector<PlanSegment>& segments, Point from, Point to) {
  std::vector<Point> points{from, to};
  auto index_of = [&](Point point) {
    for (size_t i = 0; i < points.size(); ++i)
      if (same_point(points[i], point)) return i;
    points.push_back(point);
    return points.size() - 1;
  };
  for (const PlanSegment& segment : segments) index_of(segment.from), index_of(segment.to);

  // split each segment at every point on it
  std::vector<std::vector<std::pair<size_t, double>>> edges(points.size());
  for (const PlanSegment& segment : segments) {
    std::vector<std::pair<double, size_t>> on;
    for (size_t i = 0; i < points.size(); ++i) {
      const Point& p = points[i];
      bool inside = p.x > std::min(segment.from.x, segment.to.x) - 1e-6 &&
                    p.x < std::max(segment.from.x, segment.to.x) + 1e-6 &&
                    p.y > std::min(segment.from.y, segment.to.y) - 1e-6 &&
                    p.y < std::max(segment.from.y, segment.to.y) + 1e-6;
      if (inside) on.push_back({std::fabs(p.x - segment.from.x) + std::fabs(p.y - segment.from.y), i});
    }
    std::sort(on.begin(), on.end());
    for (size_t k = 1; k < on.size(); ++k) {
      edges[on[k - 1].second].push_back({on[k].second, on[k].first - on[k - 1].first});
      edges[on[k].second].push_back({on[k - 1].second, on[k].first - on[k - 1].first});
    }
  }

  // relax until nothing changes; nets are small
  std::vector<double> distance(points.size(), -1);
  std::vector<size_t> previous(points.size(), 0);
  distance[0] = 0;
  for (bool changed = true; changed;) {
    changed = false;
    for (size_t i = 0; i < points.size(); ++i)
      if (distance[i] >= 0)
        for (auto [j, length] : edges[i])
          if (distance[j] < 0 || distance[i] + length < distance[j] - 1e-9)
            distance[j] = distance[i] + length, previous[j] = i, changed = true;
  }
  if (distance[1] < 0) return {};
  std::vector<Point> way{to};
  for (size_t i = 1; i != 0; i = previous[i]) way.insert(way.begin(), points[previous[i]]);
  return way;
}

double way_length(const std::vector<Point>& way) {
  if (way.empty()) return -1;
  double length = 0;
  for (size_t k = 1; k < way.size(); ++k) length += std::fabs(way[k].x - way[k - 1].x) + std::fabs(way[k].y - way[k - 1].y);
  return length;
}

struct PinCheck {
  int branches = 0, flipped = 0, upright = 0;
  std::vector<std::string> faults;
};

// Every branch of the plan must run along its segments from the driver's
// output pin to the load's input pin, each worked out here from the cell's
// position, its row and the table's pin centres
PinCheck check_pin_to_pin(const Problem& problem, const StageTable& table, const Plan& plan) {
  std::map<std::string, CellInfo> cells;
  for (const CellInfo& cell : table.cells) cells[cell.master] = cell;
  std::map<std::string, const PlanNode*> nodes;
  for (const PlanNode& node : plan.nodes) nodes[node.name] = &node;
  std::map<std::string, std::vector<PlanSegment>> net_segments;
  for (const PlanSegment& segment : plan.segments) net_segments[segment.net].push_back(segment);

  PinCheck result;
  auto pin = [&](const PlanNode& node, bool output) {
    const CellInfo& cell = cells.at(node.cell);
    Point drawn = output ? cell.output_pin : cell.input_pin;
    if (drawn.x < 0) drawn = {cell.width / 2, cell.height / 2};

    // rows from the grid's origin alternate N and FS; FS mirrors y in the cell
    long row = std::lround((node.position.y - problem.row_origin.y) / problem.row_height);
    std::string orientation = row % 2 ? "FS" : "N";
    if (node.orientation != orientation)
      result.faults.push_back(node.name + " is " + node.orientation + " in a " + orientation + " row");
    if (orientation == "FS") drawn.y = cell.height - drawn.y, ++result.flipped;
    else ++result.upright;
    return Point{node.position.x + drawn.x, node.position.y + drawn.y};
  };
  std::map<std::string, Point> roots, ports;
  for (const Clock& clock : problem.clocks) roots[clock.name] = clock.root;
  for (const Sink& sink : problem.sinks) ports[sink.instance + "/" + sink.pin] = sink.pin_position;
  for (const Tap& tap : problem.taps) ports[tap.instance + "/" + tap.pin] = tap.position;

  for (const PlanBranch& branch : plan.branches) {
    Point from = branch.driver == "-" ? roots.at(branch.clock) : pin(*nodes.at(branch.driver), true);
    Point to = nodes.count(branch.load) ? pin(*nodes.at(branch.load), false) : ports.at(branch.load);
    double length = way_length(along_segments(net_segments[branch.net], from, to));
    ++result.branches;
    if (std::fabs(length - branch.length) > 1e-4)
      result.faults.push_back(branch.net + " to " + branch.load + ": planned " + check::show(branch.length) +
                              " um, along the segments from (" + check::show(from.x) + ", " + check::show(from.y) +
                              ") to (" + check::show(to.x) + ", " + check::show(to.y) + ") " + check::show(length) +
                              " um");
  }
  return result;
}

// Open 216 by 108 um die on 2.16 um gcells (100 by 50), one clock from the
// left edge to ports facing north at the given pins
Problem open_problem(const std::vector<Point>& pins) {
  Problem problem;
  problem.design = "open_top";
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
  for (size_t i = 0; i < pins.size(); ++i) {
    std::string instance = "u_part" + std::to_string(i);
    problem.sinks.push_back({"clk", instance, "clk", "part_a", pins[i], 'N', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

int steps_between(const ChannelGraph& graph, Point a, Point b) {
  Gcell from = graph.gcell_at(a), to = graph.gcell_at(b);
  return std::abs(from.column - to.column) + std::abs(from.row - to.row);
}

// Level-1 branches of the plan: gcell steps from driver to load, and any
// reversal of the wire between gcell centres
struct LevelOne {
  std::vector<int> steps;
  std::vector<Point> loads;
  std::vector<std::string> faults;
  Point driver;
};

LevelOne level_one(const Problem& problem, const StageTable& table, const Plan& plan) {
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  std::map<std::string, CellInfo> cells;
  for (const CellInfo& cell : table.cells) cells[cell.master] = cell;
  std::map<std::string, const PlanNode*> nodes;
  for (const PlanNode& node : plan.nodes) nodes[node.name] = &node;
  std::map<std::string, std::vector<PlanSegment>> net_segments;
  for (const PlanSegment& segment : plan.segments) net_segments[segment.net].push_back(segment);
  auto centre = [&](const PlanNode& node) {
    const CellInfo& cell = cells.at(node.cell);
    return Point{node.position.x + cell.width / 2, node.position.y + cell.height / 2};
  };

  LevelOne result;
  for (const PlanBranch& branch : plan.branches) {
    if (branch.level != 1) continue;
    const PlanNode& driver = *nodes.at(branch.driver);
    const PlanNode& load = *nodes.at(branch.load);
    result.driver = centre(driver);
    result.steps.push_back(steps_between(graph, centre(driver), centre(load)));
    result.loads.push_back(centre(load));

    // the gcell centres the wire passes, from driver to load, must never turn back
    std::vector<Point> way = along_segments(net_segments[branch.net], centre(driver), centre(load));
    std::vector<Point> centres;
    for (const Point& point : way)
      if (same_point(graph.centre(graph.gcell_at(point)), point)) centres.push_back(point);
    std::set<int> headings;
    for (size_t k = 1; k < centres.size(); ++k) {
      double dx = centres[k].x - centres[k - 1].x, dy = centres[k].y - centres[k - 1].y;
      if (std::fabs(dx) > 1e-6) headings.insert(dx > 0 ? 0 : 2);
      if (std::fabs(dy) > 1e-6) headings.insert(dy > 0 ? 1 : 3);
    }
    if (headings.count(0) + headings.count(2) > 1 || headings.count(1) + headings.count(3) > 1)
      result.faults.push_back(branch.load + " has a detour");
    for (size_t k = 1; k < centres.size(); ++k)
      for (size_t j = 0; j + 1 < k; ++j)
        if (same_point(centres[j], centres[k])) result.faults.push_back(branch.load + " passes a gcell twice");
    if (way.empty()) result.faults.push_back(branch.load + " has no wire along the segments");
  }
  return result;
}

PlanOptions loose_options() {
  PlanOptions options = quiet_options();
  options.slew_limit = 100;
  return options;
}

}  // namespace

// Two ports 8 gcells apart: each leaf lies about 4 gcells from the tree
// node, short of the 27.4 um minimum, which is 14 gcells of 2.16 um (13 rounded
// up to an even count). Both leaves must be sited at exactly 14 gcells, on
// shortest paths.
TEST_CASE("plan.short_branches_sited_at_minimum") {
  Problem problem = open_problem({{100.0, 60.0}, {117.28, 60.0}});
  std::cout << "unit: planning two ports 8 gcells apart" << std::endl;
  std::vector<StageTable> tables = synthesize({}).second;
  Plan plan = plan_trunk(problem, tables, loose_options()).plan;
  CHECK_MSG(plan.unbalanced.empty(), plan.unbalanced.front().port + " " + plan.unbalanced.front().reason);

  LevelOne level = level_one(problem, tables.front(), plan);
  for (int steps : level.steps) std::cout << "unit: level-1 branch of " << steps << " gcells" << std::endl;
  for (const std::string& fault : level.faults) std::cout << "unit: " << fault << std::endl;
  CHECK_EQ(level.steps.size(), size_t(2));
  CHECK_EQ(level.steps[0], 14);
  CHECK_EQ(level.steps[1], 14);
  CHECK_MSG(level.faults.empty(), level.faults.front());
}

// Two ports far apart set a level of about 40 gcells, and the access gcell
// of a third port lies about 7 gcells nearer the node. Its leaf must move
// out to the level's length, past its own port, and every level-1 branch be
// a shortest path.
TEST_CASE("plan.near_branch_sited") {
  Problem problem = open_problem({{21.0, 60.0}, {195.0, 60.0}, {137.08, 25.5}});
  std::cout << "unit: planning three ports, one nearer" << std::endl;
  std::vector<StageTable> tables = synthesize({}).second;
  Plan plan = plan_trunk(problem, tables, loose_options()).plan;
  CHECK_MSG(plan.unbalanced.empty(), plan.unbalanced.front().port + " " + plan.unbalanced.front().reason);

  LevelOne level = level_one(problem, tables.front(), plan);
  for (int steps : level.steps) std::cout << "unit: level-1 branch of " << steps << " gcells" << std::endl;
  for (const std::string& fault : level.faults) std::cout << "unit: " << fault << std::endl;
  CHECK_EQ(level.steps.size(), size_t(3));
  CHECK_MSG(level.steps[0] > 14 && level.steps[1] == level.steps[0] && level.steps[2] == level.steps[0],
            "level-1 branches of unequal gcell counts");
  CHECK_MSG(level.faults.empty(), level.faults.front());

  // check that the nearer port's access gcell lies well inside the level
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  Gcell node = graph.gcell_at(level.driver), access = *graph.access_gcell({137.08, 25.5}, 'N');
  int near = std::abs(node.column - access.column) + std::abs(node.row - access.row);
  std::cout << "unit: nearer port " << near << " gcells from the node" << std::endl;
  CHECK_MSG(level.steps[0] - near >= 4 && level.steps[0] - near <= 10,
            "the nearer port is " + std::to_string(near) + " gcells from the node, the level " +
                std::to_string(level.steps[0]));

  // The moved leaf keeps its own path on as short as the level allows, so
  // it lies exactly the difference away from its port's access gcell
  int nearest = graph.columns() + graph.rows();
  for (const Point& load : level.loads) {
    Gcell cell = graph.gcell_at(load);
    nearest = std::min(nearest, std::abs(cell.column - access.column) + std::abs(cell.row - access.row));
  }
  CHECK_EQ(nearest, level.steps[0] - near);
}

// Three ports planned twice: with the cells' centres, and with every input
// pin near the lower left and every output pin near the upper right as
// drawn (0.081 um in from the cell's edges, 0.27 um rows). In an FS row the
// input pin then lies 0.081 um below the cell's top edge.
TEST_CASE("plan.branches_pin_to_pin") {
  Problem problem = open_problem({{21.0, 60.0}, {195.0, 60.0}, {137.08, 25.5}});
  std::vector<StageTable> centred = synthesize({}).second;
  std::vector<StageTable> pinned = centred;
  for (StageTable& table : pinned)
    for (CellInfo& cell : table.cells) {
      cell.input_pin = {0.081, 0.081};
      cell.output_pin = {cell.width - 0.081, cell.height - 0.081};
    }

  for (const auto& [name, tables] : {std::pair<std::string, std::vector<StageTable>>{"centres", centred}, {"pins", pinned}}) {
    std::cout << "unit: planning three ports with " << name << std::endl;
    Plan plan = plan_trunk(problem, tables, loose_options()).plan;
    PinCheck check = check_pin_to_pin(problem, tables.front(), plan);
    std::cout << "unit: " << name << ": " << check.branches << " branches, " << check.upright << " N and "
              << check.flipped << " FS cell pins" << std::endl;
    for (const std::string& fault : check.faults) std::cout << "unit: " << name << ": " << fault << std::endl;
    CHECK_MSG(check.faults.empty(), name + ": " + check.faults.front());
    CHECK_MSG(check.upright > 0 && check.flipped > 0, name + ": cells in N rows or FS rows missing");

    // compare the lengths within each tree and repeater level: one site
    // apart at most with pin centres, equal without on these 2.16 um gcells
    std::map<std::pair<std::string, int>, std::string> kinds;
    for (const PlanLevel& level : plan.levels) kinds[{level.clock, level.index}] = level.kind;
    std::map<std::pair<std::string, int>, std::pair<double, double>> spread;
    for (const PlanBranch& branch : plan.branches) {
      std::string kind = kinds[{branch.clock, branch.level}];
      if (kind != "tree" && kind != "repeater") continue;
      auto found = spread.emplace(std::make_pair(branch.clock, branch.level), std::make_pair(branch.length, branch.length));
      found.first->second.first = std::min(found.first->second.first, branch.length);
      found.first->second.second = std::max(found.first->second.second, branch.length);
    }
    CHECK_MSG(!spread.empty(), name + ": no tree level");
    double allowed = name == "pins" ? 0.054 + 1e-6 : 1e-4;
    for (const auto& [level, range] : spread)
      CHECK_MSG(range.second - range.first <= allowed, name + ": level " + std::to_string(level.second) + " from " +
                                                            check::show(range.first) + " to " + check::show(range.second) + " um");
  }
}

// A root route takes the fewest repeaters of its cell that keep every piece
// within the slew limit, for the route's length with its detour. Checked on
// two synthetic problems whose root routes take detours, against the reach
// of the cell worked out here from the stage tables.
TEST_CASE("plan.root_route_repeaters") {
  PlanOptions options = quiet_options();
  int routes = 0;
  for (auto [instances, seed, blockages] : {std::tuple<int, unsigned, int>{16, 2, 0}, {64, 17, 12}}) {
    SynthOptions synth;
    synth.instances = instances;
    synth.seed = seed;
    synth.blockages = blockages;
    synth.mirror = instances > 16;
    auto [problem, tables] = synthesize(synth);
    std::cout << "unit: planning " << instances << " instances, seed " << seed << std::endl;
    PlanResult result = plan_trunk(problem, tables, options);
    std::vector<StageModel> models;
    for (const StageTable& table : tables) models.emplace_back(table);

    // longest piece of a driver into a load whose output slew stays within
    // half the slew limit at every corner, the root route's bound
    double bound = 0.5 * options.slew_limit;
    auto reach = [&](const std::string& driver, const std::string& load) {
      double longest = 1e30;
      for (const StageModel& model : models) {
        const StageGrid* grid = model.grid(driver, 1);
        if (!grid || !model.cell(load)) return 0.0;
        double slew = std::min(options.slew_limit, grid->slews.back());
        double capacitance = std::max(model.cell(load)->input_capacitance, grid->loads.front());
        auto fits = [&](double length) {
          auto found = grid->lookup(std::max(length, grid->lengths.front()), capacitance, slew);
          return found && found->second <= bound;
        };
        double low = 0, high = grid->lengths.back();
        if (!fits(high))
          for (int step = 0; step < 40; ++step) {
            double middle = (low + high) / 2;
            (fits(middle) ? low : high) = middle;
          }
        else
          low = high;
        longest = std::min(longest, low);
      }
      return longest;
    };

    std::map<std::string, const PlanNode*> nodes;
    for (const PlanNode& node : result.plan.nodes) nodes[node.name] = &node;
    for (const PlanLevel& level : result.plan.levels) {
      if (level.kind != "root") continue;
      std::string prefix = options.prefix + level.clock + "_root_rep";
      std::string cell, top;
      int count = 0;
      for (const PlanNode& node : result.plan.nodes) {
        if (node.clock != level.clock) continue;
        if (node.name.rfind(prefix, 0) == 0) cell = node.cell, ++count;
        if (node.level == 1 && nodes.count(node.parent) && nodes.at(node.parent)->level == 0) top = node.cell;
      }
      if (count == 0 || top.empty()) continue;
      ++routes;
      double middle = reach(cell, cell), last = reach(cell, top);
      double piece = level.length / (count + 1);
      CHECK_MSG(piece <= std::min(middle, last) + 1e-6,
                level.clock + ": root route pieces of " + std::to_string(piece) + " um exceed the reach of " + cell);

      // fewest repeaters of any cell for this length, then the least area
      auto area = [&](const std::string& master) { return models.front().cell(master)->area; };
      double least = 1e30;
      int least_count = 1 << 30;
      std::string best;
      for (const CellInfo& info : tables.front().cells) {
        if (!models.front().grid(info.master, 1)) continue;
        double inner = reach(info.master, info.master), outer = reach(info.master, top);
        int fewest = level.length <= outer ? 0 : -1;
        for (int trial = 1; fewest < 0 && trial <= 24 && inner > 0 && outer > 0; ++trial) {
          double head = std::min(inner, level.length / (trial + 1));
          double rest = (level.length - head) / trial;
          if (rest <= inner && rest <= outer) fewest = trial;
        }
        if (fewest < 0) continue;
        if (fewest < least_count || (fewest == least_count && (1 + fewest) * area(info.master) < least - 1e-9))
          least = (1 + fewest) * area(info.master), least_count = fewest, best = info.master;
      }
      CHECK_MSG(count == least_count && (1 + count) * area(cell) <= least + 1e-9,
                level.clock + ": root route of " + std::to_string(level.length) + " um takes " +
                    std::to_string(count) + " repeaters of " + cell + " where " + std::to_string(least_count) +
                    " of " + best + " do with the least area");
    }
  }
  CHECK_MSG(routes > 0, "no root route with repeaters in the problems, so nothing was checked");
}
