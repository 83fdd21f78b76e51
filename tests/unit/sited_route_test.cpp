// Root routes past site-less halos
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <deque>
#include <iostream>
#include <map>
#include <optional>
#include <regex>
#include <set>

#include "check.h"
#include "planner.h"
#include "root_routes.h"

using namespace sinope;
using namespace root_routes;

namespace {

const int cut_reach = 3;  // gcells from a root repeater's cut to its site

std::string show_cell(Gcell cell) {
  return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")";
}

size_t at(const ChannelGraph& graph, Gcell cell) {
  return static_cast<size_t>(cell.row) * graph.columns() + cell.column;
}

bool inside(const ChannelGraph& graph, Gcell cell) {
  return cell.column >= 0 && cell.row >= 0 && cell.column < graph.columns() && cell.row < graph.rows();
}

int chebyshev(Gcell a, Gcell b) { return std::max(std::abs(a.column - b.column), std::abs(a.row - b.row)); }

bool forbids_sites(const Obstacle& obstacle) { return obstacle.kind != "route_blockage"; }

bool overlaps(const Box& a, const Box& b) {
  const double slack = 1e-6;
  return a.x0 < b.x1 - slack && a.x1 > b.x0 + slack && a.y0 < b.y1 - slack && a.y1 > b.y0 + slack;
}

// Whether a cell stands on the row and site grid inside the core, clear of
// every obstacle that forbids sites and of the given cells
bool legal_site(const Problem& problem, Point lower_left, double width, double height,
                const std::vector<Box>& others = {}) {
  double columns = (lower_left.x - problem.row_origin.x) / problem.site_width;
  double rows = (lower_left.y - problem.row_origin.y) / problem.row_height;
  if (std::fabs(columns - std::round(columns)) > 1e-6 || std::fabs(rows - std::round(rows)) > 1e-6) return false;
  Box cell{lower_left.x, lower_left.y, lower_left.x + width, lower_left.y + height};
  const Box& core = problem.core;
  if (cell.x0 < core.x0 - 1e-6 || cell.y0 < core.y0 - 1e-6 || cell.x1 > core.x1 + 1e-6 || cell.y1 > core.y1 + 1e-6)
    return false;
  for (const Obstacle& obstacle : problem.obstacles)
    if (forbids_sites(obstacle) && overlaps(cell, obstacle.box)) return false;
  for (const Box& other : others)
    if (overlaps(cell, other)) return false;
  return true;
}

// Gcells in which a cell of the given size can stand on a legal site with
// its centre inside the gcell, one flag a gcell, row-major
std::vector<char> sited_gcells(const Problem& problem, const ChannelGraph& graph, double width, double height) {
  std::vector<char> sited(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  double pitch = graph.pitch();
  for (int row = 0; row < graph.rows(); ++row)
    for (int column = 0; column < graph.columns(); ++column) {
      Box box{column * pitch + problem.die.x0, row * pitch + problem.die.y0, (column + 1) * pitch + problem.die.x0,
              (row + 1) * pitch + problem.die.y0};
      double low_y = (box.y0 - height / 2 - problem.row_origin.y) / problem.row_height;
      double low_x = (box.x0 - width / 2 - problem.row_origin.x) / problem.site_width;
      long first_row = static_cast<long>(std::ceil(low_y - 1e-9));
      long first_site = static_cast<long>(std::ceil(low_x - 1e-9));
      bool found = false;
      for (long r = std::max(0L, first_row); !found; ++r) {
        double y = problem.row_origin.y + r * problem.row_height;
        if (y + height / 2 >= box.y1 - 1e-9) break;
        for (long s = std::max(0L, first_site); !found; ++s) {
          double x = problem.row_origin.x + s * problem.site_width;
          if (x + width / 2 >= box.x1 - 1e-9) break;
          found = legal_site(problem, {x, y}, width, height);
        }
      }
      sited[at(graph, {column, row})] = found;
    }
  return sited;
}

// Gcells with a sited gcell within `reach` gcells
std::vector<char> within_reach(const ChannelGraph& graph, const std::vector<char>& sited, int reach) {
  std::vector<char> near(sited.size(), 0);
  for (int row = 0; row < graph.rows(); ++row)
    for (int column = 0; column < graph.columns(); ++column) {
      if (!sited[at(graph, {column, row})]) continue;
      for (int dr = -reach; dr <= reach; ++dr)
        for (int dc = -reach; dc <= reach; ++dc) {
          Gcell cell{column + dc, row + dr};
          if (inside(graph, cell)) near[at(graph, cell)] = 1;
        }
    }
  return near;
}

// Fewest steps between two gcells over free gcells that `allowed` flags,
// the ends allowed whatever their flag; -1 when there is no way
int fewest_steps(const ChannelGraph& graph, Gcell from, Gcell to, const std::vector<char>* allowed = nullptr) {
  std::vector<int> steps(static_cast<size_t>(graph.columns()) * graph.rows(), -1);
  std::deque<Gcell> queue{from};
  steps[at(graph, from)] = 0;
  while (!queue.empty()) {
    Gcell cell = queue.front();
    queue.pop_front();
    if (cell == to) return steps[at(graph, cell)];
    for (Gcell next : {Gcell{cell.column + 1, cell.row}, Gcell{cell.column - 1, cell.row},
                       Gcell{cell.column, cell.row + 1}, Gcell{cell.column, cell.row - 1}}) {
      if (!inside(graph, next) || !graph.is_free(next) || steps[at(graph, next)] >= 0) continue;
      if (allowed && !(*allowed)[at(graph, next)] && !(next == to)) continue;
      steps[at(graph, next)] = steps[at(graph, cell)] + 1;
      queue.push_back(next);
    }
  }
  return -1;
}

// Gcells of a route given as steps, in order from the end nearest `start`;
// empty when the steps do not form one path
std::vector<Gcell> ordered_gcells(const std::vector<Step>& steps, Gcell start) {
  std::map<Gcell, std::set<Gcell>> next;
  for (const Step& step : steps) {
    next[step.from].insert(step.to);
    next[step.to].insert(step.from);
  }
  std::vector<Gcell> ends = path_ends(steps, start);
  if (ends.size() != 2) return {};
  std::vector<Gcell> path{ends.front()};
  std::set<Gcell> seen{ends.front()};
  while (!(path.back() == ends.back())) {
    const std::set<Gcell>& around = next[path.back()];
    auto onward = std::find_if(around.begin(), around.end(), [&](Gcell cell) { return !seen.count(cell); });
    if (onward == around.end() || (path.size() > 1 && around.size() > 2)) return {};
    path.push_back(*onward);
    seen.insert(*onward);
  }
  return seen.size() == next.size() ? path : std::vector<Gcell>{};
}

// Longest run of consecutive gcells of a path that `flags` leaves unset
int longest_unflagged(const ChannelGraph& graph, const std::vector<Gcell>& path, const std::vector<char>& flags) {
  int longest = 0, run = 0;
  for (const Gcell& cell : path) {
    run = flags[at(graph, cell)] ? 0 : run + 1;
    longest = std::max(longest, run);
  }
  return longest;
}

std::vector<int> fitted_detours(const std::vector<std::string>& log, const std::string& clock) {
  std::vector<int> detours;
  std::regex pattern("fit: root stage of " + clock + ":.*route detour (\\d+) steps");
  std::smatch found;
  for (const std::string& line : log)
    if (std::regex_search(line, found, pattern)) detours.push_back(std::stoi(found[1]));
  return detours;
}

struct Planned {
  Problem problem;
  std::vector<StageTable> tables;
  PlanOptions options;
  Plan plan;
  std::vector<std::string> log;
};

Planned plan_logged(const Problem& problem, const std::string& what) {
  Planned planned;
  planned.problem = problem;
  planned.tables = synthesize({}).second;
  std::vector<std::string>* log = &planned.log;
  planned.options.progress = [log](const std::string& line) { log->push_back(line); };
  std::cout << "unit: planning " << what << std::endl;
  planned.plan = plan_trunk(planned.problem, planned.tables, planned.options).plan;
  for (const std::string& line : planned.log)
    if (line.rfind("fit: root stage", 0) == 0 || line.rfind("warning:", 0) == 0 || line.rfind("unbalanced", 0) == 0)
      std::cout << "unit: " << line << std::endl;
  std::cout << "unit: " << planned.plan.nodes.size() << " cells placed, " << planned.plan.unbalanced.size()
            << " paths unbalanced" << std::endl;
  return planned;
}

const CellInfo& narrowest_cell(const std::vector<StageTable>& tables) {
  const std::vector<CellInfo>& cells = tables.front().cells;
  return *std::min_element(cells.begin(), cells.end(),
                           [](const CellInfo& a, const CellInfo& b) { return a.width < b.width; });
}

// Every port of the problem has a stage and no path is left unbalanced
void check_balanced(const Planned& planned) {
  for (const UnbalancedPath& path : planned.plan.unbalanced)
    CHECK_MSG(false, path.port + " left unbalanced: " + path.reason + " " + path.detail);
  std::set<std::string> driven;
  for (const PlanBranch& branch : planned.plan.branches) driven.insert(branch.load);
  for (const Sink& sink : planned.problem.sinks)
    CHECK_MSG(driven.count(sink.instance + "/" + sink.pin), sink.instance + "/" + sink.pin + " has no stage");
}

// Checks one clock's root route where every shortest path from its root
// stage to its top node passes a stretch with no site in reach of a cut
void check_sited_route(const Planned& planned, const Clock& clock) {
  const Problem& problem = planned.problem;
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
  const CellInfo& narrow = narrowest_cell(planned.tables);
  std::vector<char> sited = sited_gcells(problem, graph, narrow.width, narrow.height);
  std::vector<char> reach = within_reach(graph, sited, cut_reach);

  // order the route and its pieces
  std::vector<PlanBranch> pieces = root_route_branches(planned.plan, clock.name, planned.options.prefix);
  CHECK_MSG(pieces.size() >= 2, clock.name + ": the root route has " + std::to_string(pieces.size()) +
                                    " pieces, so no cut is tested");
  std::vector<Step> steps = root_route_steps(graph, planned.plan, clock.name, planned.options.prefix);
  std::vector<Gcell> route = ordered_gcells(steps, graph.gcell_at(clock.root));
  CHECK_MSG(!route.empty(), clock.name + ": the root route is not one path");
  Gcell start = route.front(), end = route.back();
  int built = static_cast<int>(route.size()) - 1;

  // check that the case proves something
  int shortest = fewest_steps(graph, start, end);
  int in_reach = fewest_steps(graph, start, end, &reach);
  int sited_way = fewest_steps(graph, start, end, &sited);
  std::optional<std::vector<Gcell>> straight = graph.route(start, end);
  CHECK_MSG(straight.has_value() && shortest >= 0, clock.name + ": no way from the root stage to the top node");
  int stretch = longest_unflagged(graph, *straight, reach);
  int longest_piece = 0;
  for (const PlanBranch& piece : pieces)
    longest_piece = std::max(longest_piece, static_cast<int>(std::ceil(piece.length / graph.pitch())));
  std::cout << "unit: " << clock.name << " root route " << show_cell(start) << " to " << show_cell(end) << ": "
            << built << " steps built, " << shortest << " shortest, " << sited_way << " on sited gcells, "
            << in_reach << " with a site in reach everywhere; " << stretch
            << " steps of the shortest path with no site in reach, longest piece " << longest_piece << " steps"
            << std::endl;
  CHECK_MSG(in_reach < 0 || in_reach > shortest,
            clock.name + ": a shortest path keeps a site in reach everywhere, so the case proves nothing");
  CHECK_MSG(stretch >= longest_piece, clock.name + ": the site-less stretch of " + std::to_string(stretch) +
                                          " steps is shorter than a piece, so a cut can miss it");
  CHECK_MSG(sited_way > shortest, clock.name + ": the sited way is a shortest path, so the case proves nothing");

  // check the route's gcells and its length against the sited way. The
  // detour's loops may leave the sited gcells, so a gcell counts when a
  // site lies within a cut's reach of it.
  int bare = 0, far = 0;
  for (const Gcell& cell : route) {
    bare += !sited[at(graph, cell)];
    if (!reach[at(graph, cell)]) {
      ++far;
      std::cout << "unit: " << clock.name << " root route passes " << show_cell(cell) << " with no site in reach"
                << std::endl;
    }
  }
  std::cout << "unit: " << clock.name << " root route passes " << bare << " gcells with no site of their own"
            << std::endl;
  CHECK_MSG(far == 0, clock.name + ": the root route passes " + std::to_string(far) + " gcells with no site in reach");
  CHECK_MSG(built >= sited_way, clock.name + ": the root route has " + std::to_string(built) +
                                    " steps, fewer than the sited way's " + std::to_string(sited_way));

  // check that the sited excess became the least detour
  std::vector<int> fitted = fitted_detours(planned.log, clock.name);
  CHECK_MSG(!fitted.empty(), "the log gives no root stage of " + clock.name);
  std::cout << "unit: " << clock.name << " fitted detours";
  for (int detour : fitted) std::cout << " " << detour;
  std::cout << ", sited excess " << sited_way - shortest << ", built " << built - shortest << std::endl;
  CHECK_MSG(fitted.back() >= sited_way - shortest,
            clock.name + ": the last fit asked a detour of " + std::to_string(fitted.back()) +
                " steps, below the sited excess of " + std::to_string(sited_way - shortest));
  bool warned = false;
  for (const std::string& line : planned.log)
    warned = warned || (line.rfind("warning: " + clock.name + ":", 0) == 0);
  CHECK_MSG(built - shortest == fitted.back() || (built - shortest > fitted.back() && warned),
            clock.name + ": built with a detour of " + std::to_string(built - shortest) + " steps, fitted " +
                std::to_string(fitted.back()) + (warned ? "" : ", with no warning"));

  // check each repeater's site and its distance from its cut
  std::map<std::string, const CellInfo*> cells;
  for (const CellInfo& cell : planned.tables.front().cells) cells[cell.master] = &cell;
  std::map<std::string, const PlanNode*> nodes;
  for (const PlanNode& node : planned.plan.nodes) nodes[node.name] = &node;
  for (size_t k = 0; k + 1 < pieces.size(); ++k) {
    const PlanNode* repeater = nodes.count(pieces[k].load) ? nodes[pieces[k].load] : nullptr;
    CHECK_MSG(repeater && cells.count(repeater->cell), pieces[k].load + " is no placed trunk cell");
    const CellInfo& cell = *cells[repeater->cell];
    std::vector<Box> others;
    for (const PlanNode& node : planned.plan.nodes)
      if (node.name != repeater->name && cells.count(node.cell))
        others.push_back({node.position.x, node.position.y, node.position.x + cells[node.cell]->width,
                          node.position.y + cells[node.cell]->height});
    CHECK_MSG(legal_site(problem, repeater->position, cell.width, cell.height, others),
              repeater->name + " at " + check::show(repeater->position.x) + " " + check::show(repeater->position.y) +
                  " stands on no legal site");

    // the cut lies at an even fraction of the route's steps
    double fraction = static_cast<double>(k + 1) / pieces.size();
    Gcell cut = route[static_cast<size_t>(std::lround(fraction * built))];
    Gcell standing = graph.gcell_at({repeater->position.x + cell.width / 2, repeater->position.y + cell.height / 2});
    std::cout << "unit: " << repeater->name << " stands in " << show_cell(standing) << ", its cut at "
              << show_cell(cut) << " (" << k + 1 << "/" << pieces.size() << " of " << built << " steps)" << std::endl;
    CHECK_MSG(chebyshev(standing, cut) <= cut_reach, repeater->name + " stands " +
                                                         std::to_string(chebyshev(standing, cut)) +
                                                         " gcells from its cut " + show_cell(cut));
  }
}

// Checks a plan whose root stage reaches `beyond` only past gcells with no
// site, so that no sited route exists
void check_rule_before(const Planned& planned, Point beyond) {
  ChannelGraph graph(planned.problem.die, planned.problem.gcell, planned.problem.obstacles);
  const CellInfo& narrow = narrowest_cell(planned.tables);
  std::vector<char> sited = sited_gcells(planned.problem, graph, narrow.width, narrow.height);
  Gcell root = graph.gcell_at(planned.problem.clocks.front().root), far = graph.gcell_at(beyond);
  CHECK_MSG(fewest_steps(graph, root, far) > 0, "no way past the channel, so the case proves nothing");
  CHECK_MSG(fewest_steps(graph, root, far, &sited) < 0, "a sited way exists, so the case proves nothing");

  // check that every port is listed no_site with the repeater that has none
  std::regex detail("^" + planned.options.prefix + "\\S+_root_rep[0-9]+: no legal site on the root route$");
  std::set<std::string> listed;
  for (const UnbalancedPath& path : planned.plan.unbalanced) {
    std::cout << "unit: unbalanced " << path.port << " " << path.reason << ": " << path.detail << std::endl;
    CHECK_MSG(path.reason == "no_site", path.port + " is listed " + path.reason);
    CHECK_MSG(std::regex_search(path.detail, detail), path.port + ": " + path.detail);
    listed.insert(path.port);
  }
  for (const Sink& sink : planned.problem.sinks)
    CHECK_MSG(listed.count(sink.instance + "/" + sink.pin), sink.instance + "/" + sink.pin + " is not listed no_site");
}

// One clock whose root on the left edge reaches its two ports on the right
// through a channel 3 gcells wide and 160 um long between two partitions.
// Their 4.32 um halos cover the channel, so no gcell in it has a site in
// reach. With `open_above` the upper partition ends 20 um up and a sited
// way runs over it, 13 gcells higher; without it the partitions fill the
// die above and below and the channel is the only way.
Problem halo_channel_problem(bool open_above) {
  Problem problem;
  problem.design = "halo_channel_top";
  problem.die = {0, 0, 302.4, 151.2};
  problem.core = {2.16, 2.16, 300.24, 149.04};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {3.0, 76.68}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});

  // two partitions around the channel, rows 34 to 36
  double top = open_above ? 99.36 : problem.die.y1;
  problem.obstacles.push_back({"partition", "u_lower", {30.24, 0, 190.08, 73.44}});
  problem.obstacles.push_back({"halo", "u_lower", {25.92, 0, 194.4, 77.76}});
  problem.obstacles.push_back({"partition", "u_upper", {30.24, 79.92, 190.08, top}});
  problem.obstacles.push_back({"halo", "u_upper", {25.92, 75.6, 194.4, std::min(top + 4.32, problem.die.y1)}});

  // ports on the right
  for (auto [instance, box] : {std::pair<std::string, Box>{"u_p0", {237.6, 95.04, 267.84, 116.64}},
                               {"u_p1", {237.6, 36.72, 267.84, 58.32}}}) {
    problem.sinks.push_back({"clk", instance, "clk", "part_a", {box.x0, (box.y0 + box.y1) / 2}, 'W', "N", "M5"});
    problem.sink_arcs.push_back({instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({instance, "clk", "ff", 165, 182, 2.0});
    problem.obstacles.push_back({"partition", instance, box});
  }
  return problem;
}

// Both clock sources in the lower left corner and every port above a block
// 93 um wide and 89 um tall. The block's 8.64 um halo covers the channel
// of 5 gcells between it and the die edge, so every shortest path runs
// about 90 um north with no site in reach. A sited way runs east along the
// bottom, up beyond the block and back west above it.
Problem corner_sources_problem() {
  Problem problem;
  problem.design = "corner_top";
  problem.die = {0, 0, 216, 151.2};
  problem.core = {2.16, 2.16, 213.84, 149.04};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkmux/Y", "clk_root", {3.0, 6.48}});
  problem.clocks.push_back({"clk2", "u_divbuf/Y", "clk2_root", {6.48, 3.0}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  problem.root_arrivals.push_back({"clk2", "func", "ss", 140.0, 22.0});
  problem.root_arrivals.push_back({"clk2", "func", "ff", 90.0, 13.0});
  problem.obstacles.push_back({"partition", "u_block", {10.8, 21.6, 103.68, 110.16}});
  problem.obstacles.push_back({"halo", "u_block", {2.16, 12.96, 112.32, 118.8}});

  // ports in a row above the block, each clock's pair facing each other
  struct Part {
    std::string clock, instance;
    Box box;
    Point pin;
    char side;
  };
  std::vector<Part> parts = {{"clk", "u_p0", {4.32, 127.44, 19.44, 144.72}, {19.44, 136.08}, 'E'},
                             {"clk", "u_p1", {38.88, 127.44, 54, 144.72}, {38.88, 136.08}, 'W'},
                             {"clk2", "u_p2", {58.32, 127.44, 73.44, 144.72}, {73.44, 136.08}, 'E'},
                             {"clk2", "u_p3", {92.88, 127.44, 108, 144.72}, {92.88, 136.08}, 'W'}};
  for (const Part& part : parts) {
    problem.sinks.push_back({part.clock, part.instance, "clk", "part_a", part.pin, part.side, "N", "M5"});
    problem.sink_arcs.push_back({part.instance, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({part.instance, "clk", "ff", 165, 182, 2.0});
    problem.obstacles.push_back({"partition", part.instance, part.box});
  }
  return problem;
}

}  // namespace

TEST_CASE("root.sited_route_over_partition") {
  Planned planned = plan_logged(halo_channel_problem(true), "one clock through a halo-covered channel");
  CHECK_MSG(!planned.plan.nodes.empty(), "the plan placed no cell");
  check_balanced(planned);
  check_sited_route(planned, planned.problem.clocks.front());
}

TEST_CASE("root.sited_route_corner_sources") {
  Planned planned = plan_logged(corner_sources_problem(), "two clocks from a corner beside a halo");
  CHECK_MSG(!planned.plan.nodes.empty(), "the plan placed no cell");
  check_balanced(planned);
  for (const Clock& clock : planned.problem.clocks) check_sited_route(planned, clock);
}

// With the channel the only way, no sited route exists and the rule before
// holds: every port is listed no_site, naming the root repeater that found
// no site
TEST_CASE("root.sited_route_none") {
  Planned planned = plan_logged(halo_channel_problem(false), "one clock whose only way is a halo-covered channel");
  check_rule_before(planned, {225.72, 74.52});
}
