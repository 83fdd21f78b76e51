// Routes that keep clear of other trunk wires
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <functional>
#include <iostream>
#include <map>
#include <set>
#include <stdexcept>

#include "check.h"
#include "planner.h"
#include "root_routes.h"

using namespace sinope;
using namespace root_routes;

namespace {

std::string show(Gcell cell) { return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")"; }

// Open die of 1 um gcells
ChannelGraph open_graph(int columns, int rows) { return ChannelGraph({0, 0, double(columns), double(rows)}, 1.0, {}); }

// Run map with one straight run, bit 1 east-west or bit 2 north-south
std::vector<unsigned char> run_map(const ChannelGraph& graph, Gcell from, Gcell to, unsigned char bit) {
  std::vector<unsigned char> runs(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  for (int row = std::min(from.row, to.row); row <= std::max(from.row, to.row); ++row)
    for (int column = std::min(from.column, to.column); column <= std::max(from.column, to.column); ++column)
      runs[static_cast<size_t>(row) * graph.columns() + column] |= bit;
  return runs;
}

// Steps of a path, checked to join 4-neighbours from `from` to `to`
struct Walk {
  int steps = 0;
  std::vector<std::pair<Gcell, Gcell>> east_west, north_south;
};

Walk walk(const std::vector<Gcell>& path, Gcell from, Gcell to) {
  CHECK(!path.empty());
  CHECK_MSG(path.front() == from, show(path.front()));
  CHECK_MSG(path.back() == to, show(path.back()));
  Walk result;
  for (size_t i = 1; i < path.size(); ++i) {
    int columns = std::abs(path[i].column - path[i - 1].column), rows = std::abs(path[i].row - path[i - 1].row);
    CHECK_MSG(columns + rows == 1, show(path[i - 1]) + " to " + show(path[i]));
    (rows == 0 ? result.east_west : result.north_south).push_back({path[i - 1], path[i]});
    ++result.steps;
  }
  return result;
}

}  // namespace

// An east-west run on row 5 of a 40 by 12 grid. Along the row a step costs
// 1.4, so a straight 20 steps cost 28, while climbing two rows, running 20
// and dropping back cost 24. Over 6 columns the climb (10) does not pay
// against 8.4, and the route stays on the row.
TEST_CASE("runs.parallel_run_pushed_off") {
  ChannelGraph graph = open_graph(40, 12);
  std::vector<unsigned char> runs = run_map(graph, {0, 5}, {39, 5}, 1);

  // route a long stretch beside the run
  auto long_route = graph.route({5, 5}, {25, 5}, {}, &runs);
  CHECK_MSG(long_route.has_value(), "no route along the run");
  Walk long_walk = walk(*long_route, {5, 5}, {25, 5});
  std::cout << "unit: 20 columns along the run take " << long_walk.steps << " steps" << std::endl;
  CHECK_EQ(long_walk.steps, 24);
  for (const auto& [from, to] : long_walk.east_west)
    CHECK_MSG(std::abs(to.row - 5) >= 2, "east-west step " + show(from) + " to " + show(to) + " beside the run");

  // route a short stretch, where the climb does not pay
  auto short_route = graph.route({5, 5}, {11, 5}, {}, &runs);
  CHECK_MSG(short_route.has_value(), "no route along the run");
  Walk short_walk = walk(*short_route, {5, 5}, {11, 5});
  std::cout << "unit: 6 columns along the run take " << short_walk.steps << " steps" << std::endl;
  CHECK_EQ(short_walk.steps, 6);
}

// The run's neighbouring gcells count, the gcells two away do not. With the
// run on row 6, a route along row 5 drops to row 4 (2 steps more); with the
// run on row 7, row 5 is already a free gcell away and the route stays.
TEST_CASE("runs.next_gcell_across") {
  ChannelGraph graph = open_graph(40, 12);

  // place the run on the next row
  std::vector<unsigned char> next = run_map(graph, {0, 6}, {39, 6}, 1);
  auto moved = graph.route({5, 5}, {25, 5}, {}, &next);
  CHECK_MSG(moved.has_value(), "no route beside the run");
  Walk moved_walk = walk(*moved, {5, 5}, {25, 5});
  CHECK_EQ(moved_walk.steps, 22);
  for (const auto& [from, to] : moved_walk.east_west)
    CHECK_MSG(to.row <= 4, "east-west step " + show(from) + " to " + show(to) + " beside the run on row 6");

  // place the run two rows away
  std::vector<unsigned char> apart = run_map(graph, {0, 7}, {39, 7}, 1);
  auto kept = graph.route({5, 5}, {25, 5}, {}, &apart);
  CHECK_MSG(kept.has_value(), "no route with the run two rows away");
  Walk kept_walk = walk(*kept, {5, 5}, {25, 5});
  CHECK_EQ(kept_walk.steps, 20);
  for (const auto& [from, to] : kept_walk.east_west) CHECK_MSG(to.row == 5, "step " + show(from) + " to " + show(to));
}

// A north-south run on column 20 of a 40 by 40 grid pushes a route along
// the column two columns away (25 steps become 29), and an east-west run on
// the same column does not, because it runs the other way.
TEST_CASE("runs.north_south_run") {
  ChannelGraph graph = open_graph(40, 40);
  std::vector<unsigned char> runs = run_map(graph, {20, 0}, {20, 39}, 2);
  auto route = graph.route({20, 5}, {20, 30}, {}, &runs);
  CHECK_MSG(route.has_value(), "no route along the run");
  Walk along = walk(*route, {20, 5}, {20, 30});
  CHECK_EQ(along.steps, 29);
  for (const auto& [from, to] : along.north_south)
    CHECK_MSG(std::abs(to.column - 20) >= 2, "north-south step " + show(from) + " to " + show(to) + " beside the run");

  // mark the same gcells east-west instead
  std::vector<unsigned char> across = run_map(graph, {20, 0}, {20, 39}, 1);
  auto straight = graph.route({20, 5}, {20, 30}, {}, &across);
  CHECK_MSG(straight.has_value(), "no route across the runs");
  CHECK_EQ(walk(*straight, {20, 5}, {20, 30}).steps, 25);
}

// A route that crosses a run at right angles keeps its shortest length and
// puts its east-west steps clear of the run
TEST_CASE("runs.crossing_not_pushed") {
  ChannelGraph graph = open_graph(40, 12);
  std::vector<unsigned char> runs = run_map(graph, {0, 5}, {39, 5}, 1);

  // cross straight over the run
  auto straight = graph.route({10, 0}, {10, 11}, {}, &runs);
  CHECK_MSG(straight.has_value(), "no route across the run");
  CHECK_EQ(walk(*straight, {10, 0}, {10, 11}).steps, 11);

  // cross on the way to another column
  auto bent = graph.route({3, 0}, {30, 11}, {}, &runs);
  CHECK_MSG(bent.has_value(), "no route across the run");
  Walk bent_walk = walk(*bent, {3, 0}, {30, 11});
  CHECK_EQ(bent_walk.steps, 27 + 11);
  for (const auto& [from, to] : bent_walk.east_west)
    CHECK_MSG(std::abs(to.row - 5) >= 2, "east-west step " + show(from) + " to " + show(to) + " beside the run");

  // cross a north-south run going east
  std::vector<unsigned char> column = run_map(graph, {20, 0}, {20, 11}, 2);
  auto east = graph.route({2, 6}, {37, 6}, {}, &column);
  CHECK_MSG(east.has_value(), "no route across the column");
  CHECK_EQ(walk(*east, {2, 6}, {37, 6}).steps, 35);
}

// Without a run map, and with one that marks nothing, the route is the
// shortest and the same path. Lengths are counted by hand on the channel
// tests' ring: a 40 by 40 um partition in a 100 by 80 um die on 10 um gcells.
TEST_CASE("runs.no_map_unchanged") {
  std::vector<Obstacle> obstacles = {{"partition", "u_part", {30, 20, 70, 60}}, {"macro", "u_ram", {80, 0, 100, 10}}};
  ChannelGraph graph({0, 0, 100, 80}, 10, obstacles);
  std::vector<unsigned char> empty(static_cast<size_t>(graph.columns()) * graph.rows(), 0);
  struct Trip {
    Gcell from, to;
    int steps;
  };
  // (2,4) to (7,3) and (4,1) to (5,6) go round the partition in 10 steps,
  // (0,0) to (7,3) runs along row 0 clear of the macro in 10
  for (Trip trip : {Trip{{2, 4}, {7, 3}, 10}, Trip{{4, 1}, {5, 6}, 10}, Trip{{0, 0}, {7, 3}, 10}}) {
    auto plain = graph.route(trip.from, trip.to);
    auto none = graph.route(trip.from, trip.to, {}, nullptr);
    auto blank = graph.route(trip.from, trip.to, {}, &empty);
    CHECK_MSG(plain && none && blank, "no route from " + show(trip.from) + " to " + show(trip.to));
    CHECK_EQ(walk(*plain, trip.from, trip.to).steps, trip.steps);
    CHECK_MSG(*none == *plain, "a null run map changed the route from " + show(trip.from));
    CHECK_MSG(*blank == *plain, "an empty run map changed the route from " + show(trip.from));
  }

  // keep out two gcells, as the channel tests do (12 steps)
  std::vector<Gcell> keep_out = {{2, 5}, {2, 3}};
  auto forced = graph.route({2, 4}, {7, 3}, keep_out, &empty);
  CHECK_MSG(forced.has_value(), "no route round the kept-out gcells");
  CHECK_EQ(walk(*forced, {2, 4}, {7, 3}).steps, 12);
}

// A run map must hold one entry per gcell
TEST_CASE("runs.wrong_size_refused") {
  ChannelGraph graph = open_graph(40, 12);
  size_t cells = static_cast<size_t>(graph.columns()) * graph.rows();
  for (size_t size : {size_t(0), cells - 1, cells + 1, cells + graph.columns()}) {
    std::vector<unsigned char> runs(size, 0);
    std::string refusal;
    try {
      graph.route({5, 5}, {25, 5}, {}, &runs);
    } catch (const std::exception& error) {
      refusal = error.what();
    }
    std::cout << "unit: run map of " << size << " entries: " << (refusal.empty() ? "taken" : refusal) << std::endl;
    CHECK_MSG(!refusal.empty(), "a run map of " + std::to_string(size) + " entries for " + std::to_string(cells) +
                                    " gcells was taken");
  }

  // accept the right size
  std::vector<unsigned char> runs(cells, 0);
  CHECK(graph.route({5, 5}, {25, 5}, {}, &runs).has_value());
}

// The root routes of two clocks keep a free gcell between them where the
// channel leaves room. Their roots sit 2.1 um apart, on neighbouring gcell
// rows, and a shortest route of either can take its climb in any column.
// The specification does not say which clock's root route is laid first,
// so the check takes the one that keeps clear: its longest stretch beside
// the other's runs must be a few gcells at most. A shortest route between
// the same gcells, routed without a run map, must run beside the other for
// longer, or the case proves nothing.
TEST_CASE("runs.root_routes_apart") {
  Problem problem = two_clock_problem(61.0, 58.9);
  std::vector<StageTable> tables = synthesize({}).second;
  PlanOptions options;
  options.progress = nullptr;
  std::cout << "unit: planning two clocks with neighbouring roots" << std::endl;
  Plan plan = plan_trunk(problem, tables, options).plan;
  ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);

  // collect both root routes
  std::map<std::string, std::vector<Step>> routes;
  for (const Clock& clock : problem.clocks) {
    routes[clock.name] = root_route_steps(graph, plan, clock.name, options.prefix);
    CHECK_MSG(step_count(routes[clock.name]) >= 40,
              clock.name + " has a root route of " + std::to_string(step_count(routes[clock.name])) + " steps");
  }

  // measure each against the other, planned and plain
  const int few = 4;
  int kept = 1 << 30, plain_longest = 0;
  for (const Clock& clock : problem.clocks) {
    const std::string& other = clock.name == "clk" ? "clk2" : "clk";
    int planned = alongside(routes[clock.name], routes[other]);
    std::vector<Gcell> ends = path_ends(routes[clock.name], graph.gcell_at(clock.root));
    CHECK_MSG(ends.size() == 2, clock.name + ": root route with " + std::to_string(ends.size()) + " ends");
    auto shortest = graph.route(ends[0], ends[1]);
    CHECK_MSG(shortest.has_value(), clock.name + ": no plain route between the root route's ends");
    int plain = alongside(path_steps(*shortest), routes[other]);
    std::cout << "unit: " << clock.name << " root route runs beside " << other << " for " << planned
              << " steps, a plain route between its ends for " << plain << std::endl;
    kept = std::min(kept, planned);
    plain_longest = std::max(plain_longest, plain);
  }
  CHECK_MSG(plain_longest > few, "plain routes keep clear as well, so the case proves nothing");
  CHECK_MSG(kept <= few, "both root routes run beside the other for more than " + std::to_string(few) + " steps");
}
