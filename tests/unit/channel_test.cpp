// Channel graph cases
#include <cmath>
#include <cstdlib>
#include <filesystem>
#include <iostream>
#include <optional>
#include <set>

#include "check.h"
#include "planner.h"

using namespace sinope;

namespace {

std::string show(Gcell cell) {
  return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")";
}

// Die 100 by 80 um on 10 um gcells, so 10 columns and 8 rows. The partition
// covers columns 3-6 and rows 2-5 and has a 10 um halo. A placement blockage
// sits in the top left corner and a macro takes gcells (8,0) and (9,0).
ChannelGraph ring_graph() {
  std::vector<Obstacle> obstacles = {
      {"partition", "u_part", {30, 20, 70, 60}},
      {"halo", "u_part", {20, 10, 80, 70}},
      {"place_blockage", "pb0", {0, 60, 20, 80}},
      {"macro", "u_ram", {80, 0, 100, 10}},
  };
  return ChannelGraph({0, 0, 100, 80}, 10, obstacles);
}

// Every step joins 4-neighbours, on free gcells, outside the keep-out set
void check_path(const ChannelGraph& graph, const std::vector<Gcell>& path, Gcell from, Gcell to,
                const std::vector<Gcell>& keep_out = {}) {
  CHECK(!path.empty());
  CHECK_MSG(path.front() == from, show(path.front()));
  CHECK_MSG(path.back() == to, show(path.back()));
  std::set<Gcell> avoid(keep_out.begin(), keep_out.end());
  for (size_t i = 0; i < path.size(); ++i) {
    CHECK_MSG(graph.is_free(path[i]), show(path[i]) + " is not free");
    CHECK_MSG(!avoid.count(path[i]), show(path[i]) + " is kept out");
    if (i > 0) {
      int step = std::abs(path[i].column - path[i - 1].column) +
                 std::abs(path[i].row - path[i - 1].row);
      CHECK_MSG(step == 1, show(path[i - 1]) + " to " + show(path[i]));
    }
  }
}

}  // namespace

TEST_CASE("channel.grid") {
  ChannelGraph graph = ring_graph();
  CHECK_EQ(graph.columns(), 10);
  CHECK_EQ(graph.rows(), 8);
  CHECK_NEAR(graph.pitch(), 10.0, 1e-9);
  CHECK(graph.gcell_at({55, 65}) == (Gcell{5, 6}));
  CHECK(graph.gcell_at({0.5, 79.5}) == (Gcell{0, 7}));
  Point centre = graph.centre({5, 6});
  CHECK_NEAR(centre.x, 55.0, 1e-9);
  CHECK_NEAR(centre.y, 65.0, 1e-9);
}

// Partitions and macros remove gcells, halos and placement blockages do not
TEST_CASE("channel.removed_gcells") {
  ChannelGraph graph = ring_graph();
  for (int column = 0; column < 10; ++column)
    for (int row = 0; row < 8; ++row) {
      bool in_partition = column >= 3 && column <= 6 && row >= 2 && row <= 5;
      bool in_macro = row == 0 && column >= 8;
      CHECK_MSG(graph.is_free({column, row}) == !(in_partition || in_macro),
                show({column, row}));
    }
}

// Ports on all four sides, each half a gcell outside its pin:
//   N (52, 60) -> (52, 65) = (5,6)    S (42, 20) -> (42, 15) = (4,1)
//   E (70, 33) -> (75, 33) = (7,3)    W (30, 47) -> (25, 47) = (2,4)
// every one inside the halo, which must not cut it off
TEST_CASE("channel.ports_on_every_side") {
  ChannelGraph graph = ring_graph();
  struct Port {
    Point pin;
    char side;
    Gcell access;
    int steps;  // from the root gcell (0,0)
  };
  // (0,0) to (5,6) runs up column 0 and along row 6, 11 steps; (4,1) is 5,
  // (2,4) is 6, and (7,3) runs along row 0 to (7,0), clear of the macro, 10
  for (Port port : {Port{{52, 60}, 'N', {5, 6}, 11}, Port{{42, 20}, 'S', {4, 1}, 5},
                    Port{{70, 33}, 'E', {7, 3}, 10}, Port{{30, 47}, 'W', {2, 4}, 6}}) {
    std::optional<Gcell> access = graph.access_gcell(port.pin, port.side);
    CHECK_MSG(access.has_value(), std::string("no access gcell on side ") + port.side);
    CHECK_MSG(*access == port.access, std::string("side ") + port.side + " gives " + show(*access));
    auto path = graph.route({0, 0}, *access);
    CHECK_MSG(path.has_value(), std::string("port on side ") + port.side + " unreachable");
    check_path(graph, *path, {0, 0}, *access);
    CHECK_NEAR(graph.length(*path), port.steps * 10.0, 1e-9);
  }
}

// West port (2,4) to east port (7,3) is 6 steps in the plane. The partition
// spans rows 2-5, so the path climbs 2 to row 6, runs 5, drops 3 (10 steps),
// or drops 3 to row 1, runs 5, climbs 2 (10 again). South (4,1) to north (5,6)
// goes round column 2 (2 + 5 + 3) or column 7 (3 + 5 + 2), 10 steps.
TEST_CASE("channel.detour_lengths") {
  ChannelGraph graph = ring_graph();
  auto across = graph.route({2, 4}, {7, 3});
  CHECK(across.has_value());
  check_path(graph, *across, {2, 4}, {7, 3});
  CHECK_NEAR(graph.length(*across), 100.0, 1e-9);

  auto up = graph.route({4, 1}, {5, 6});
  CHECK(up.has_value());
  check_path(graph, *up, {4, 1}, {5, 6});
  CHECK_NEAR(graph.length(*up), 100.0, 1e-9);

  // keeping out (2,5) and (2,3) forces a first step west to (1,4), then
  // 2 + 6 + 3 or 3 + 6 + 2, so 12 steps
  std::vector<Gcell> keep_out = {{2, 5}, {2, 3}};
  auto forced = graph.route({2, 4}, {7, 3}, keep_out);
  CHECK(forced.has_value());
  check_path(graph, *forced, {2, 4}, {7, 3}, keep_out);
  CHECK_NEAR(graph.length(*forced), 120.0, 1e-9);
}

// Two partitions with a 20 um channel between them and 10 um halos that cover
// the whole channel. East port of the left one (40, 15) has access (4,1), west
// port of the right one (60, 25) has access (5,2): 2 steps through the channel.
TEST_CASE("channel.halo_covers_channel") {
  std::vector<Obstacle> obstacles = {
      {"partition", "u_left", {0, 0, 40, 40}},   {"halo", "u_left", {0, 0, 50, 40}},
      {"partition", "u_right", {60, 0, 100, 40}}, {"halo", "u_right", {50, 0, 100, 40}},
  };
  ChannelGraph graph({0, 0, 100, 40}, 10, obstacles);
  auto left = graph.access_gcell({40, 15}, 'E');
  auto right = graph.access_gcell({60, 25}, 'W');
  CHECK(left.has_value() && *left == (Gcell{4, 1}));
  CHECK(right.has_value() && *right == (Gcell{5, 2}));
  auto path = graph.route(*left, *right);
  CHECK_MSG(path.has_value(), "halo cut the channel");
  check_path(graph, *path, *left, *right);
  CHECK_NEAR(graph.length(*path), 20.0, 1e-9);
}

// Die 60 by 60, partition on columns 2-3 and rows 2-3. The north port (32, 40)
// has access (3,4), boxed in by routing blockages on (2,4), (4,4) and row 5.
// The east port (40, 25) has access (4,2), itself under a routing blockage.
TEST_CASE("channel.unreachable_port") {
  std::vector<Obstacle> obstacles = {
      {"partition", "u_part", {20, 20, 40, 40}},
      {"route_blockage", "rb0", {20, 40, 30, 50}},
      {"route_blockage", "rb1", {40, 40, 50, 50}},
      {"route_blockage", "rb2", {20, 50, 50, 60}},
      {"route_blockage", "rb3", {40, 20, 50, 30}},
  };
  ChannelGraph graph({0, 0, 60, 60}, 10, obstacles);
  auto boxed = graph.access_gcell({32, 40}, 'N');
  CHECK(boxed.has_value() && *boxed == (Gcell{3, 4}));
  CHECK_MSG(!graph.route({0, 0}, *boxed).has_value(), "route into a boxed-in gcell");
  CHECK_MSG(!graph.access_gcell({40, 25}, 'E').has_value(), "access gcell under a blockage");
  CHECK(!graph.is_free({4, 2}));
  CHECK(graph.route({0, 0}, {5, 0}).has_value());
}

namespace {

// Partition whose four edges lie on gcell centre lines of 2.16 um gcells,
// as u_part7's lower edge does on the synthetic problem of seed 7
const Box centred_partition{109.08, 249.48, 173.88, 271.08};

}  // namespace

TEST_CASE("channel.edge_on_centre_line") {
  ChannelGraph graph({0, 0, 302.4, 302.4}, 2.16, {{"partition", "u_part7", centred_partition}});
  struct Side {
    char side;
    Point pin;
    Gcell access;
  };
  const Side sides[] = {
      {'S', {140.4, 249.48}, {65, 115}},
      {'W', {109.08, 260.28}, {50, 120}},
      {'N', {140.4, 271.08}, {65, 126}},
      {'E', {173.88, 260.28}, {81, 120}},
  };
  for (const Side& each : sides) {
    auto access = graph.access_gcell(each.pin, each.side);
    CHECK_MSG(access.has_value(), std::string("side ") + each.side + " has no access gcell");
    if (access) CHECK_MSG(*access == each.access, std::string("side ") + each.side + " gives " + show(*access));
  }

  // centres on the edges are outside, centres within are inside
  CHECK(graph.is_free({65, 115}));
  CHECK(graph.is_free({50, 120}));
  CHECK(graph.is_free({80, 120}));
  CHECK(graph.is_free({65, 125}));
  CHECK(!graph.is_free({65, 116}));
  CHECK(!graph.is_free({51, 120}));
  CHECK(!graph.is_free({79, 124}));
}

// A routing blockage abutting the partition's lower edge leaves the gcells
// on that edge half in each, so they lie inside the union and are removed
TEST_CASE("channel.abutting_blockage") {
  std::vector<Obstacle> obstacles = {{"partition", "u_part7", centred_partition},
                                     {"route_blockage", "rb0", {109.08, 240.0, 173.88, 249.48}}};
  ChannelGraph graph({0, 0, 302.4, 302.4}, 2.16, obstacles);
  CHECK_MSG(!graph.is_free({65, 115}), "the seam gcell (65,115) is free");
  CHECK(!graph.is_free({65, 114}));
  CHECK(!graph.access_gcell({140.4, 249.48}, 'S').has_value());

  // the corners of the pair stay free where nothing lies beyond them
  CHECK(graph.is_free({50, 115}));
  CHECK(graph.is_free({80, 115}));

  // a placement blockage does not remove gcells, so it makes no union
  std::vector<Obstacle> placement = {{"partition", "u_part7", centred_partition},
                                     {"place_blockage", "pb0", {109.08, 240.0, 173.88, 249.48}}};
  ChannelGraph open({0, 0, 302.4, 302.4}, 2.16, placement);
  CHECK(open.is_free({65, 115}));
}

namespace {

// Access gcell of a pin in whole nm: the point half a gcell outside the
// pin belongs to the gcell whose lower or left edge it lies on, and a
// gcell is free unless its centre lies strictly inside a partition, macro
// or routing blockage; empty when that gcell is not free
std::optional<Gcell> access_in_nm(const Problem& problem, Point pin, char side) {
  auto nm = [](double um) { return std::llround(um * 1000); };
  long long pitch = nm(problem.gcell), half = pitch / 2;
  long long x = nm(pin.x - problem.die.x0), y = nm(pin.y - problem.die.y0);
  if (side == 'N') y += half;
  if (side == 'S') y -= half;
  if (side == 'E') x += half;
  if (side == 'W') x -= half;
  long long width = nm(problem.die.x1 - problem.die.x0), height = nm(problem.die.y1 - problem.die.y0);
  if (x < 0 || y < 0 || x >= width || y >= height) return std::nullopt;
  Gcell cell{static_cast<int>(x / pitch), static_cast<int>(y / pitch)};
  long long centre_x = cell.column * pitch + half, centre_y = cell.row * pitch + half;
  for (const Obstacle& obstacle : problem.obstacles) {
    if (obstacle.kind != "partition" && obstacle.kind != "macro" && obstacle.kind != "route_blockage") continue;
    if (centre_x > nm(obstacle.box.x0 - problem.die.x0) && centre_x < nm(obstacle.box.x1 - problem.die.x0) &&
        centre_y > nm(obstacle.box.y0 - problem.die.y0) && centre_y < nm(obstacle.box.y1 - problem.die.y0))
      return std::nullopt;
  }
  return cell;
}

std::string show_access(const std::optional<Gcell>& cell) { return cell ? show(*cell) : "none"; }

}  // namespace

// A partition on 2.16 um gcells whose four edges lie on gcell centre lines
// (column and row 115 low, 155 high), as u_part7's lower edge at 249.480 um
// does in the synthetic problem of seed 7. Compared in whole nm, a centre on
// an edge is outside the partition, so the gcells centred on the edges are
// free, and each port's access gcell is the one its outside point starts:
// the gcell centred on the lower or left edge, the one beyond the upper or
// right edge's.
TEST_CASE("channel.access_on_centre_lines") {
  const double pitch = 2.16, low = 115.5 * 2160 / 1000.0, high = 155.5 * 2160 / 1000.0;
  std::vector<Obstacle> obstacles = {{"partition", "u_part", {249.48, 249.48, 335.88, 335.88}}};
  CHECK_NEAR(low, 249.48, 1e-9);
  CHECK_NEAR(high, 335.88, 1e-9);
  ChannelGraph graph({0, 0, 432, 432}, pitch, obstacles);
  for (Gcell edge : {Gcell{115, 130}, Gcell{155, 130}, Gcell{130, 115}, Gcell{130, 155}})
    CHECK_MSG(graph.is_free(edge), show(edge) + ", centred on the partition's edge, is not free");
  CHECK_MSG(!graph.is_free({116, 116}), "(116,116) inside the partition is free");
  struct Port {
    Point pin;
    char side;
    Gcell access;
  };
  std::vector<Port> ports = {{{292.68, 249.48}, 'S', {135, 115}},
                             {{249.48, 292.68}, 'W', {115, 135}},
                             {{292.68, 335.88}, 'N', {135, 156}},
                             {{335.88, 292.68}, 'E', {156, 135}}};
  for (const Port& port : ports) {
    auto access = graph.access_gcell(port.pin, port.side);
    std::cout << "unit: side " << port.side << " access " << show_access(access) << std::endl;
    CHECK_MSG(access.has_value() && *access == port.access, std::string("side ") + port.side + ": access " +
                                                                 show_access(access) + ", expected " +
                                                                 show(port.access));
  }
}

// Every port of the nine-partition synthetic problems of seeds 7, 16 and
// 20, read from their files, where partition edges tie with gcell centre
// lines on five ports, has the access gcell that whole nm give
TEST_CASE("channel.access_synthetic_ties") {
  for (unsigned seed : {7u, 16u, 20u}) {
    SynthOptions options;
    options.instances = 9;
    options.seed = seed;
    options.blockages = 0;
    // read back from its file, in three decimals as extract gives them
    std::string path = (std::filesystem::current_path() / ("ties_" + std::to_string(seed) + ".problem")).string();
    write_problem(synthesize(options).first, path);
    Problem problem = read_problem(path);
    ChannelGraph graph(problem.die, problem.gcell, problem.obstacles);
    for (const Sink& sink : problem.sinks) {
      auto expected = access_in_nm(problem, sink.pin_position, sink.side);
      auto access = graph.access_gcell(sink.pin_position, sink.side);
      bool same = expected.has_value() == access.has_value() && (!expected || *expected == *access);
      CHECK_MSG(same, "seed " + std::to_string(seed) + " " + sink.instance + " side " + sink.side + ": access " +
                          show_access(access) + ", in whole nm " + show_access(expected));
    }
  }
}
