// Channel graph
#include <algorithm>
#include <numeric>
#include <climits>
#include <deque>
#include <map>
#include <limits>
#include <cmath>
#include <queue>
#include <set>
#include <stdexcept>
#include <unordered_map>

#include "planner.h"
#include "routing.h"

namespace sinope {

namespace {

const int step_x[4] = {1, 0, -1, 0};
const int step_y[4] = {0, 1, 0, -1};

int chebyshev(Gcell a, Gcell b) { return std::max(std::abs(a.column - b.column), std::abs(a.row - b.row)); }

}  // namespace

ChannelGraph::ChannelGraph(const Box& die, double gcell, const std::vector<Obstacle>& obstacles)
    : die_(die), pitch_(gcell) {
  if (gcell <= 0) throw std::invalid_argument("gcell size must be positive");
  columns_ = std::max(1, static_cast<int>(std::ceil((die.x1 - die.x0) / gcell - 1e-9)));
  rows_ = std::max(1, static_cast<int>(std::ceil((die.y1 - die.y0) / gcell - 1e-9)));
  free_.assign(static_cast<size_t>(columns_) * rows_, 1);

  // remove gcells whose centre lies inside the union of the wiring obstacles
  std::vector<Box> removing;
  for (const Obstacle& obstacle : obstacles)
    if (obstacle.kind == "partition" || obstacle.kind == "macro" || obstacle.kind == "route_blockage")
      removing.push_back(obstacle.box);
  for (const Box& box : removing) {
    int first_column = std::max(0, static_cast<int>(std::floor((box.x0 - die.x0) / gcell - 0.5)));
    int last_column = std::min(columns_ - 1, static_cast<int>(std::ceil((box.x1 - die.x0) / gcell)));
    int first_row = std::max(0, static_cast<int>(std::floor((box.y0 - die.y0) / gcell - 0.5)));
    int last_row = std::min(rows_ - 1, static_cast<int>(std::ceil((box.y1 - die.y0) / gcell)));
    for (int row = first_row; row <= last_row; ++row)
      for (int column = first_column; column <= last_column; ++column) {
        size_t at = static_cast<size_t>(row) * columns_ + column;
        if (!free_[at]) continue;
        long long x = half_nm(die.x0) + (2 * column + 1) * half_nm(gcell) / 2;
        long long y = half_nm(die.y0) + (2 * row + 1) * half_nm(gcell) / 2;
        long long x0 = half_nm(box.x0), x1 = half_nm(box.x1), y0 = half_nm(box.y0), y1 = half_nm(box.y1);
        if (x < x0 || x > x1 || y < y0 || y > y1) continue;
        // only a centre on the box's edge needs the other obstacles
        if ((x > x0 && x < x1 && y > y0 && y < y1) || inside_union({column, row}, removing)) free_[at] = 0;
      }
  }
}

// Coordinates in half nm, so that a gcell centre is a whole number
long long ChannelGraph::half_nm(double value) { return std::llround(value * 2000); }

// A centre lies inside the union when each of the four quadrants around it
// lies within some obstacle. A centre on one obstacle's edge is thus outside
// unless another obstacle covers the far side, as an abutting blockage does.
bool ChannelGraph::inside_union(Gcell cell, const std::vector<Box>& boxes) const {
  long long x = half_nm(die_.x0) + (2 * cell.column + 1) * half_nm(pitch_) / 2;
  long long y = half_nm(die_.y0) + (2 * cell.row + 1) * half_nm(pitch_) / 2;
  for (int east = 0; east < 2; ++east)
    for (int north = 0; north < 2; ++north) {
      bool covered = false;
      for (const Box& box : boxes) {
        long long x0 = half_nm(box.x0), x1 = half_nm(box.x1), y0 = half_nm(box.y0), y1 = half_nm(box.y1);
        bool across = east ? (x0 <= x && x < x1) : (x0 < x && x <= x1);
        bool along = north ? (y0 <= y && y < y1) : (y0 < y && y <= y1);
        if (across && along) {
          covered = true;
          break;
        }
      }
      if (!covered) return false;
    }
  return true;
}

int ChannelGraph::columns() const { return columns_; }
int ChannelGraph::rows() const { return rows_; }
double ChannelGraph::pitch() const { return pitch_; }

bool ChannelGraph::is_free(Gcell cell) const {
  if (cell.column < 0 || cell.row < 0 || cell.column >= columns_ || cell.row >= rows_) return false;
  return free_[static_cast<size_t>(cell.row) * columns_ + cell.column] != 0;
}

// A point on a gcell's lower or left edge belongs to that gcell, compared in
// whole nm as the database does
Gcell ChannelGraph::gcell_at(Point point) const {
  long long pitch = half_nm(pitch_);
  auto index = [&](double value, double origin) {
    long long offset = half_nm(value) - half_nm(origin);
    return static_cast<int>(offset >= 0 ? offset / pitch : -((-offset + pitch - 1) / pitch));
  };
  return {std::clamp(index(point.x, die_.x0), 0, columns_ - 1), std::clamp(index(point.y, die_.y0), 0, rows_ - 1)};
}

Point ChannelGraph::centre(Gcell cell) const {
  return {die_.x0 + (cell.column + 0.5) * pitch_, die_.y0 + (cell.row + 0.5) * pitch_};
}

std::optional<Gcell> ChannelGraph::access_gcell(Point pin, char side) const {
  double half = pitch_ / 2;
  Point outside = pin;
  switch (side) {
    case 'N': outside.y += half; break;
    case 'S': outside.y -= half; break;
    case 'E': outside.x += half; break;
    case 'W': outside.x -= half; break;
    default: return std::nullopt;
  }
  if (half_nm(outside.x) < half_nm(die_.x0) || half_nm(outside.x) >= half_nm(die_.x1) ||
      half_nm(outside.y) < half_nm(die_.y0) || half_nm(outside.y) >= half_nm(die_.y1))
    return std::nullopt;
  Gcell cell = gcell_at(outside);
  if (!is_free(cell)) return std::nullopt;
  return cell;
}

// A* over gcell and heading; a penalized gcell costs a hundredth of a step and
// a bend a thousandth, so among shortest paths the one with the fewest of
// them wins
std::optional<std::vector<Gcell>> ChannelGraph::route(Gcell from, Gcell to, const std::vector<Gcell>& keep_out,
                                                     const std::vector<unsigned char>* runs, long penalty_cost) const {
  if (!is_free(from) || !is_free(to)) return std::nullopt;
  if (from == to) return std::vector<Gcell>{from};
  size_t cells = static_cast<size_t>(columns_) * rows_;
  std::vector<char> blocked(cells, 0);
  for (const Gcell& cell : keep_out)
    if (is_free(cell) && !(cell == from) && !(cell == to))
      blocked[static_cast<size_t>(cell.row) * columns_ + cell.column] = 1;

  const long step_cost = 1000;
  const long alongside_cost = 400;
  if (runs && runs->size() != cells) throw std::invalid_argument("run map does not match the channel graph");
  auto alongside = [&](int column, int row, int heading) {
    if (!runs) return false;
    unsigned char bit = heading % 2 == 0 ? 1 : 2;
    auto run = [&](int c, int r) {
      return c >= 0 && r >= 0 && c < columns_ && r < rows_ && ((*runs)[static_cast<size_t>(r) * columns_ + c] & bit);
    };
    if (bit == 1) return run(column, row) || run(column, row - 1) || run(column, row + 1);
    return run(column, row) || run(column - 1, row) || run(column + 1, row);
  };
  std::vector<long> cost(cells * 4, LONG_MAX);
  std::vector<int> parent(cells * 4, -1);
  using Entry = std::pair<long, int>;
  std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> open;
  auto heuristic = [&](int column, int row) {
    return step_cost * (std::abs(column - to.column) + std::abs(row - to.row));
  };
  size_t start = static_cast<size_t>(from.row) * columns_ + from.column;
  for (int heading = 0; heading < 4; ++heading) {
    cost[start * 4 + heading] = 0;
    open.push({heuristic(from.column, from.row), static_cast<int>(start * 4 + heading)});
  }
  int reached = -1;
  while (!open.empty()) {
    auto [estimate, state] = open.top();
    open.pop();
    size_t cell = state / 4;
    int heading = state % 4;
    int column = static_cast<int>(cell % columns_), row = static_cast<int>(cell / columns_);
    if (estimate - heuristic(column, row) > cost[state]) continue;
    if (column == to.column && row == to.row) {
      reached = state;
      break;
    }
    for (int next = 0; next < 4; ++next) {
      int next_column = column + step_x[next], next_row = row + step_y[next];
      if (!is_free({next_column, next_row})) continue;
      size_t next_cell = static_cast<size_t>(next_row) * columns_ + next_column;
      if (blocked[next_cell]) continue;
      long next_cost = cost[state] + step_cost + (next != heading ? 1 : 0) +
                       (penalized({next_column, next_row}) ? penalty_cost : 0) +
                       (alongside(column, row, next) || alongside(next_column, next_row, next) ? alongside_cost : 0);
      size_t next_state = next_cell * 4 + next;
      if (next_cost < cost[next_state]) {
        cost[next_state] = next_cost;
        parent[next_state] = state;
        open.push({next_cost + heuristic(next_column, next_row), static_cast<int>(next_state)});
      }
    }
  }
  if (reached < 0) return std::nullopt;

  std::vector<Gcell> path;
  for (int state = reached; state >= 0; state = parent[state]) {
    size_t cell = state / 4;
    Gcell gcell{static_cast<int>(cell % columns_), static_cast<int>(cell / columns_)};
    if (path.empty() || !(path.back() == gcell)) path.push_back(gcell);
  }
  std::reverse(path.begin(), path.end());
  return path;
}

void ChannelGraph::set_penalty(const std::vector<char>& cells) {
  if (cells.size() != free_.size()) throw std::invalid_argument("penalty map does not match the channel graph");
  penalty_ = cells;
}

ChannelGraph ChannelGraph::without_penalized() const {
  ChannelGraph copy = *this;
  for (size_t i = 0; i < free_.size() && i < penalty_.size(); ++i)
    if (penalty_[i]) copy.free_[i] = 0;
  return copy;
}

bool ChannelGraph::penalized(Gcell cell) const {
  if (penalty_.empty() || cell.column < 0 || cell.row < 0 || cell.column >= columns_ || cell.row >= rows_) return false;
  return penalty_[static_cast<size_t>(cell.row) * columns_ + cell.column] != 0;
}

double ChannelGraph::length(const std::vector<Gcell>& path) const {
  return path.size() < 2 ? 0 : (path.size() - 1) * pitch_;
}

std::vector<int> step_map(const ChannelGraph& graph, Gcell from) {
  int columns = graph.columns();
  std::vector<int> steps(static_cast<size_t>(columns) * graph.rows(), -1);
  if (!graph.is_free(from)) return steps;
  std::vector<Gcell> queue{from};
  steps[static_cast<size_t>(from.row) * columns + from.column] = 0;
  for (size_t head = 0; head < queue.size(); ++head) {
    Gcell cell = queue[head];
    int here = steps[static_cast<size_t>(cell.row) * columns + cell.column];
    for (int heading = 0; heading < 4; ++heading) {
      Gcell next{cell.column + step_x[heading], cell.row + step_y[heading]};
      if (!graph.is_free(next)) continue;
      int& there = steps[static_cast<size_t>(next.row) * columns + next.column];
      if (there >= 0) continue;
      there = here + 1;
      queue.push_back(next);
    }
  }
  return steps;
}

// Separation rule

std::vector<size_t> split_indices(const NetPaths& net) {
  std::vector<size_t> splits(net.branches.size(), 0);
  for (size_t a = 0; a < net.branches.size(); ++a)
    for (size_t b = 0; b < net.branches.size(); ++b) {
      if (a == b) continue;
      const auto& first = net.branches[a];
      const auto& second = net.branches[b];
      size_t shared = 0;
      while (shared < first.size() && shared < second.size() && first[shared] == second[shared]) ++shared;
      if (shared > 0) splits[a] = std::max(splits[a], shared - 1);
    }
  return splits;
}

std::vector<std::string> separation_faults(const NetPaths& net) {
  std::vector<std::string> faults;
  std::vector<size_t> splits = split_indices(net);
  auto text = [](Gcell cell) { return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")"; };

  for (size_t a = 0; a < net.branches.size(); ++a) {
    const auto& path = net.branches[a];
    if (path.empty()) {
      faults.push_back("branch " + std::to_string(a) + " is empty");
      continue;
    }

    // own legs after the split
    std::unordered_map<long, size_t> where;
    for (size_t i = 0; i < path.size(); ++i) {
      long key = static_cast<long>(path[i].row) * 1000003L + path[i].column;
      if (!where.emplace(key, i).second) faults.push_back("branch " + std::to_string(a) + " visits " + text(path[i]) + " twice");
    }
    for (size_t i = 0; i < path.size(); ++i) {
      if (i > 0 && std::abs(path[i].column - path[i - 1].column) + std::abs(path[i].row - path[i - 1].row) != 1)
        faults.push_back("branch " + std::to_string(a) + " jumps at " + text(path[i]));
      for (int dx = -1; dx <= 1; ++dx)
        for (int dy = -1; dy <= 1; ++dy) {
          auto found = where.find(static_cast<long>(path[i].row + dy) * 1000003L + path[i].column + dx);
          if (found == where.end()) continue;
          size_t j = found->second;
          size_t gap = i > j ? i - j : j - i;
          if (gap >= 3 && std::max(i, j) >= splits[a] + 2)
            faults.push_back("branch " + std::to_string(a) + " touches its own leg at " + text(path[i]));
        }
    }

    // other branches
    for (size_t b = 0; b < net.branches.size(); ++b) {
      if (a == b) continue;
      const auto& other = net.branches[b];
      size_t shared = 0;
      while (shared < path.size() && shared < other.size() && path[shared] == other[shared]) ++shared;
      for (size_t j = shared; j < other.size(); ++j)
        for (size_t i = shared; i < path.size(); ++i) {
          if (path[i] == other[j]) {
            faults.push_back("branches " + std::to_string(a) + " and " + std::to_string(b) + " meet again at " +
                             text(path[i]));
            continue;
          }
          if (i >= splits[a] + 2 && chebyshev(path[i], other[j]) < 2)
            faults.push_back("branch " + std::to_string(a) + " passes within a gcell of branch " +
                             std::to_string(b) + " at " + text(path[i]));
        }
    }
  }
  std::sort(faults.begin(), faults.end());
  faults.erase(std::unique(faults.begin(), faults.end()), faults.end());
  return faults;
}

// Routing from a net's tree

namespace {

struct TreeSearch {
  const ChannelGraph& graph;
  int columns;
  std::vector<int> depth;         // tree gcells: steps from the driver along the tree, else -1
  std::vector<int> tree_parent;   // previous tree gcell
  std::vector<int> near;          // tree gcells within one gcell
  std::vector<int> steps, parent;
  std::vector<char> stage;        // 1 first gcell off the tree, 2 second, 3 later
  std::vector<char> shunned;      // within a gcell of a gcell to avoid
  int only_start = -1;
  const RunMap* runs = nullptr;

  TreeSearch(const ChannelGraph& graph_, const NetPaths& net, Gcell driver, const TreeRouteOptions& options = {})
      : graph(graph_), columns(graph_.columns()) {
    size_t cells = static_cast<size_t>(columns) * graph.rows();
    depth.assign(cells, -1);
    tree_parent.assign(cells, -1);
    near.assign(cells, 0);
    steps.assign(cells, -1);
    parent.assign(cells, -1);
    stage.assign(cells, 0);
    shunned.assign(cells, 0);
    for (const Gcell& cell : options.avoid)
      for (int dx = -1; dx <= 1; ++dx)
        for (int dy = -1; dy <= 1; ++dy) {
          Gcell around{cell.column + dx, cell.row + dy};
          if (around.column >= 0 && around.row >= 0 && around.column < columns && around.row < graph.rows())
            shunned[index(around)] = 1;
        }
    if (options.start) only_start = index(*options.start);
    runs = options.runs;
    depth[index(driver)] = 0;
    for (const auto& branch : net.branches)
      for (size_t i = 0; i < branch.size(); ++i) {
        depth[index(branch[i])] = static_cast<int>(i);
        if (i > 0) tree_parent[index(branch[i])] = index(branch[i - 1]);
      }
    for (size_t cell = 0; cell < cells; ++cell) {
      if (depth[cell] < 0) continue;
      Gcell at = gcell(cell);
      for (int dx = -1; dx <= 1; ++dx)
        for (int dy = -1; dy <= 1; ++dy) {
          Gcell around{at.column + dx, at.row + dy};
          if (around.column >= 0 && around.row >= 0 && around.column < columns && around.row < graph.rows())
            ++near[index(around)];
        }
    }
  }

  int index(Gcell cell) const { return cell.row * columns + cell.column; }
  Gcell gcell(size_t cell) const { return {static_cast<int>(cell % columns), static_cast<int>(cell / columns)}; }

  bool adjacent(int a, int b) const { return chebyshev(gcell(a), gcell(b)) <= 1; }

  // Tree gcells within a gcell of a point, other than the allowed ones
  int crowding(Gcell cell, int skip_first, int skip_second, int skip_third) const {
    int count = 0;
    for (int dx = -1; dx <= 1; ++dx)
      for (int dy = -1; dy <= 1; ++dy) {
        Gcell around{cell.column + dx, cell.row + dy};
        if (around.column < 0 || around.row < 0 || around.column >= columns || around.row >= graph.rows()) continue;
        int at = index(around);
        if (depth[at] < 0 || at == skip_first || at == skip_second || at == skip_third) continue;
        ++count;
      }
    return count;
  }

  // Search leaving the tree by steps, then by penalized gcells, then by
  // charged steps; a gcell is settled once, at the fewest steps, which keeps
  // every branch a shortest path under the rule
  bool first_step_allowed(int split, Gcell next) const {
    int previous = tree_parent[split];
    if (crowding(next, split, previous, -1) == 0) return true;
    // tree children of the split gcell may sit next to the first gcell
    for (int dx = -1; dx <= 1; ++dx)
      for (int dy = -1; dy <= 1; ++dy) {
        Gcell around{next.column + dx, next.row + dy};
        if (around.column < 0 || around.row < 0 || around.column >= columns || around.row >= graph.rows()) continue;
        int other = index(around);
        if (depth[other] < 0 || other == split || other == previous) continue;
        if (tree_parent[other] != split) return false;
      }
    return true;
  }

  void run(int goal) {
    using Key = std::pair<long, int>;
    std::priority_queue<Key, std::vector<Key>, std::greater<Key>> open;
    std::vector<long> best(depth.size(), -1);
    const long scale = 100000L;
    auto key = [&](int steps_taken, long penalty, long charge) {
      return (static_cast<long>(steps_taken) * scale + penalty) * scale + charge;
    };
    auto charge_of = [&](Gcell at, Gcell next) { return runs && charged_step(graph, *runs, at, next) ? 1L : 0L; };
    auto offer = [&](int target, int from, int steps_taken, long cost, char kind) {
      if (best[target] >= 0 && best[target] <= cost) return;
      best[target] = cost;
      steps[target] = steps_taken;
      parent[target] = from;
      stage[target] = kind;
      open.push({cost, target});
    };
    for (size_t cell = 0; cell < depth.size(); ++cell) {
      if (depth[cell] < 0 || (only_start >= 0 && static_cast<int>(cell) != only_start)) continue;
      Gcell at = gcell(cell);
      for (int heading = 0; heading < 4; ++heading) {
        Gcell next{at.column + step_x[heading], at.row + step_y[heading]};
        if (!graph.is_free(next)) continue;
        int target = index(next);
        if (shunned[target] && target != goal) continue;
        if (depth[target] >= 0 || !first_step_allowed(static_cast<int>(cell), next)) continue;
        int reach = depth[cell] + 1;
        offer(target, static_cast<int>(cell), reach, key(reach, graph.penalized(next), charge_of(at, next)), 1);
      }
    }
    std::vector<char> settled(depth.size(), 0);
    while (!open.empty()) {
      auto [cost, cell] = open.top();
      open.pop();
      if (settled[cell] || best[cell] != cost) continue;
      settled[cell] = 1;
      if (cell == goal) return;
      Gcell at = gcell(cell);
      long penalty = cost / scale % scale, charge = cost % scale;
      for (int heading = 0; heading < 4; ++heading) {
        Gcell next{at.column + step_x[heading], at.row + step_y[heading]};
        if (!graph.is_free(next)) continue;
        int target = index(next);
        if (depth[target] >= 0 || settled[target]) continue;
        if (shunned[target] && target != goal) continue;
        int split = stage[cell] == 1 ? parent[cell] : -1;
        if (stage[cell] == 1 ? crowding(next, split, -1, -1) > 0 : near[target] > 0) continue;
        offer(target, cell, steps[cell] + 1,
              key(steps[cell] + 1, penalty + graph.penalized(next), charge + charge_of(at, next)),
              stage[cell] == 1 ? 2 : 3);
      }
    }
  }

  std::vector<Gcell> path_to(int goal) const {
    std::vector<Gcell> path;
    int cell = goal;
    while (depth[cell] < 0) {
      path.push_back(gcell(cell));
      cell = parent[cell];
    }
    while (cell >= 0) {
      path.push_back(gcell(cell));
      cell = tree_parent[cell];
    }
    std::reverse(path.begin(), path.end());
    return path;
  }
};

}  // namespace

std::optional<std::vector<Gcell>> route_from_tree(const ChannelGraph& graph, const NetPaths& net, Gcell driver,
                                                  Gcell goal, const TreeRouteOptions& options) {
  if (!graph.is_free(goal) || !graph.is_free(driver)) return std::nullopt;
  TreeSearch search(graph, net, driver, options);
  int target = search.index(goal);
  if (search.depth[target] >= 0) return std::nullopt;
  search.run(target);
  if (search.steps[target] < 0) return std::nullopt;
  return search.path_to(target);
}

std::vector<int> reach_from_tree(const ChannelGraph& graph, const NetPaths& net, Gcell driver,
                                 const TreeRouteOptions& options) {
  TreeSearch search(graph, net, driver, options);
  search.run(-1);
  return search.steps;
}

namespace {

std::vector<Gcell> others(const NetPaths& net, size_t index) {
  std::set<std::pair<int, int>> own;
  for (const Gcell& cell : net.branches[index]) own.insert({cell.column, cell.row});
  std::vector<Gcell> cells;
  for (size_t other = 0; other < net.branches.size(); ++other)
    if (other != index)
      for (const Gcell& cell : net.branches[other])
        if (!own.count({cell.column, cell.row})) cells.push_back(cell);
  return cells;
}

}  // namespace

bool stretch(const ChannelGraph& graph, NetPaths& net, size_t index, Gcell driver, int steps,
             const std::vector<Gcell>& avoid, const std::vector<Gcell>& pins, const RunMap* runs) {
  std::vector<Gcell>& branch = net.branches[index];
  if (static_cast<int>(branch.size()) - 1 == steps) return true;
  auto keep_out = [&](const NetPaths& paths, size_t which) {
    std::vector<Gcell> cells = others(paths, which);
    cells.insert(cells.end(), avoid.begin(), avoid.end());
    cells.insert(cells.end(), pins.begin(), pins.end());
    return cells;
  };
  auto longer = lengthen(graph, branch, steps, split_indices(net)[index], keep_out(net, index), runs);
  if (longer) {
    branch = *longer;
    return true;
  }

  // waypoints ranked by how closely a path through them meets the steps
  NetPaths rest;
  for (size_t other = 0; other < net.branches.size(); ++other)
    if (other != index) rest.branches.push_back(net.branches[other]);
  // The way out leaves the tree where the branch does, or it would have to
  // cross a sibling to come back to its load
  Gcell goal = branch.back();
  size_t split = split_indices(net)[index];
  TreeRouteOptions from_split;
  from_split.start = branch[split];
  from_split.avoid = avoid;
  from_split.runs = runs;
  std::vector<int> reach = reach_from_tree(graph, rest, driver, from_split);
  std::vector<int> home = step_map(graph, goal);
  std::vector<std::pair<int, int>> ranked;
  for (size_t cell = 0; cell < reach.size(); ++cell) {
    if (reach[cell] <= 0 || home[cell] < 0) continue;
    int total = reach[cell] + home[cell];
    if (total > steps - 2 || total < static_cast<int>(branch.size()) + 2) continue;
    ranked.push_back({steps - 2 - total, static_cast<int>(cell)});
  }
  std::sort(ranked.begin(), ranked.end());

  // The way back cannot pass the way out, so it is often longer than its
  // estimate: try waypoints over a spread of slack
  std::vector<size_t> tries;
  for (int slack : {0, 2, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192}) {
    size_t first = std::lower_bound(ranked.begin(), ranked.end(), std::make_pair(slack, -1)) - ranked.begin();
    for (size_t k = first; k < ranked.size() && k < first + 2; ++k)
      if (std::find(tries.begin(), tries.end(), k) == tries.end()) tries.push_back(k);
  }
  // the way out first keeps clear of the branch's own approach to its load,
  // so that the way back can take it, then only of the load
  TreeRouteOptions clear_of_approach = from_split, clear_of_goal = from_split;
  clear_of_goal.avoid.push_back(goal);
  for (size_t i = split + (branch.size() - split) / 2; i < branch.size(); ++i) clear_of_approach.avoid.push_back(branch[i]);
  std::vector<std::pair<size_t, const TreeRouteOptions*>> attempts;
  for (size_t k : tries) attempts.push_back({k, &clear_of_approach});
  for (size_t k : tries) attempts.push_back({k, &clear_of_goal});
  for (const auto& [k, clear] : attempts) {
    Gcell waypoint{ranked[k].second % graph.columns(), ranked[k].second / graph.columns()};
    auto out = route_from_tree(graph, rest, driver, waypoint, *clear);
    if (!out) continue;
    NetPaths with = rest;
    with.branches.push_back(*out);
    TreeRouteOptions back;
    back.start = waypoint;
    back.avoid = avoid;
    back.runs = runs;
    auto whole = route_from_tree(graph, with, driver, goal, back);
    if (!whole || static_cast<int>(whole->size()) - 1 > steps) continue;
    NetPaths trial = rest;
    trial.branches.push_back(*whole);
    size_t last = trial.branches.size() - 1;
    auto finished = lengthen(graph, *whole, steps, split_indices(trial)[last], keep_out(trial, last), runs);
    if (!finished) continue;
    branch = *finished;
    return true;
  }
  return false;
}

std::pair<NetPaths, std::vector<size_t>> route_matched(const ChannelGraph& graph, Gcell driver,
                                                       const std::vector<Gcell>& loads, int steps,
                                                       const RunMap* runs) {
  std::vector<size_t> first;  // loads that go ahead of the others
  NetPaths best;
  std::vector<size_t> best_failed(loads.size());
  std::iota(best_failed.begin(), best_failed.end(), 0);
  for (int attempt = 0; attempt < 3; ++attempt) {
    // loads farthest from the driver route first, so that they keep clear of the nearer ones
    std::vector<size_t> order(loads.size());
    std::iota(order.begin(), order.end(), 0);
    auto distance = [&](size_t k) { return std::abs(loads[k].column - driver.column) + std::abs(loads[k].row - driver.row); };
    std::stable_sort(order.begin(), order.end(), [&](size_t a, size_t b) {
      bool a_first = std::find(first.begin(), first.end(), a) != first.end();
      bool b_first = std::find(first.begin(), first.end(), b) != first.end();
      if (a_first != b_first) return a_first;
      return distance(a) > distance(b);
    });

    NetPaths net;
    std::vector<size_t> slot(loads.size(), 0);
    std::vector<char> matched(loads.size(), 0);
    std::vector<size_t> failed;
    auto others_of = [&](size_t k) {
      std::vector<Gcell> cells;
      for (size_t other = 0; other < loads.size(); ++other)
        if (other != k) cells.push_back(loads[other]);
      return cells;
    };
    bool routed = true;
    for (size_t position = 0; position < order.size() && routed; ++position) {
      size_t k = order[position];
      TreeRouteOptions options, plain;
      options.runs = plain.runs = runs;
      for (size_t later = position + 1; later < order.size(); ++later) options.avoid.push_back(loads[order[later]]);
      auto path = route_from_tree(graph, net, driver, loads[k], options);
      if (!path) path = route_from_tree(graph, net, driver, loads[k], plain);
      if (!path) {
        routed = false;
        failed.push_back(k);
        break;
      }
      slot[k] = net.branches.size();
      net.branches.push_back(*path);

      // loads put first are matched at once, before the others fence them in
      if (std::find(first.begin(), first.end(), k) != first.end())
        matched[k] = stretch(graph, net, slot[k], driver, steps, others_of(k), {}, runs);
    }
    if (routed) {
      std::vector<size_t> rest;
      for (size_t k : order)
        if (std::find(first.begin(), first.end(), k) == first.end()) rest.push_back(k);
      std::stable_sort(rest.begin(), rest.end(),
                       [&](size_t a, size_t b) { return net.branches[slot[a]].size() < net.branches[slot[b]].size(); });
      for (size_t k : rest) matched[k] = stretch(graph, net, slot[k], driver, steps, {}, {}, runs);
      for (size_t k = 0; k < loads.size(); ++k)
        if (!matched[k]) failed.push_back(k);
    }
    if (routed && failed.size() < best_failed.size()) {
      best.branches.assign(loads.size(), {});
      for (size_t k = 0; k < loads.size(); ++k) best.branches[k] = net.branches[slot[k]];
      best_failed = failed;
    }
    if (routed && failed.empty()) break;
    for (size_t k : failed)
      if (std::find(first.begin(), first.end(), k) == first.end()) first.push_back(k);
  }
  return {best, best_failed};
}

// Planned wires

int heading(Gcell from, Gcell to) {
  if (to.column > from.column) return 0;
  if (to.row > from.row) return 1;
  if (to.column < from.column) return 2;
  return 3;
}

namespace {

// Heading of a straight piece, -1 when it has no length
int piece_heading(Point from, Point to) {
  if (std::fabs(from.x - to.x) < 1e-9 && std::fabs(from.y - to.y) < 1e-9) return -1;
  if (std::fabs(from.y - to.y) < 1e-9) return to.x > from.x ? 0 : 2;
  return to.y > from.y ? 1 : 3;
}

}  // namespace

std::vector<Point> wire_points(const ChannelGraph& graph, Point from, Point to, const std::vector<Gcell>& path,
                               const std::vector<int>& leaving) {
  if (path.empty()) return {from, {to.x, from.y}, to};
  Point start = graph.centre(path.front()), end = graph.centre(path.back());

  // A stub that enters its gcell's centre against a run leaving it would
  // double back over the run, so it takes its other corner when that one
  // clears every run
  auto enters_against = [&](Point corner, Point centre, const std::vector<int>& runs) {
    int last = piece_heading(corner, centre);
    if (last < 0) last = piece_heading(from, centre);
    for (int run : runs)
      if (last >= 0 && run == (last + 2) % 4) return true;
    return false;
  };
  std::vector<int> first_runs = leaving;
  if (path.size() > 1) first_runs.push_back(heading(path[0], path[1]));
  Point across{start.x, from.y}, along{from.x, start.y};
  Point first_corner = across;
  if (enters_against(across, start, first_runs) && !enters_against(along, start, first_runs)) first_corner = along;

  std::vector<int> last_run;
  if (path.size() > 1) last_run.push_back((heading(path[path.size() - 2], path.back()) + 2) % 4);
  else {
    int entering = piece_heading(first_corner, start) < 0 ? piece_heading(from, start) : piece_heading(first_corner, start);
    if (entering >= 0) last_run.push_back((entering + 2) % 4);
  }
  // the last stub leaves the centre, so it must not head back along the run
  auto leaves_against = [&](Point corner) {
    int first = piece_heading(end, corner);
    if (first < 0) first = piece_heading(end, to);
    for (int run : last_run)
      if (first >= 0 && run >= 0 && first == run) return true;
    return false;
  };
  Point down{end.x, to.y}, over{to.x, end.y};
  Point last_corner = down;
  if (leaves_against(down) && !leaves_against(over)) last_corner = over;

  std::vector<Point> points{from, first_corner, start};
  for (size_t k = 1; k + 1 < path.size(); ++k)
    if (heading(path[k - 1], path[k]) != heading(path[k], path[k + 1])) points.push_back(graph.centre(path[k]));
  if (path.size() > 1) points.push_back(end);
  points.push_back(last_corner);
  points.push_back(to);

  std::vector<Point> kept;
  for (const Point& point : points)
    if (kept.empty() || std::fabs(kept.back().x - point.x) > 1e-9 || std::fabs(kept.back().y - point.y) > 1e-9)
      kept.push_back(point);
  return kept;
}

double length_along(const std::vector<std::pair<Point, Point>>& pieces, Point from, Point to) {
  const double tolerance = 1e-6;
  std::vector<Point> points;
  auto index_of = [&](Point point) {
    for (size_t i = 0; i < points.size(); ++i)
      if (std::fabs(points[i].x - point.x) < tolerance && std::fabs(points[i].y - point.y) < tolerance) return i;
    points.push_back(point);
    return points.size() - 1;
  };
  for (const auto& [a, b] : pieces) {
    index_of(a);
    index_of(b);
  }
  if (points.empty()) return -1;

  // split every piece at the piece ends lying on it
  std::vector<std::vector<std::pair<size_t, double>>> edges(points.size());
  for (const auto& [a, b] : pieces) {
    std::vector<std::pair<double, size_t>> on;
    for (size_t i = 0; i < points.size(); ++i) {
      const Point& p = points[i];
      if (p.x < std::min(a.x, b.x) - tolerance || p.x > std::max(a.x, b.x) + tolerance ||
          p.y < std::min(a.y, b.y) - tolerance || p.y > std::max(a.y, b.y) + tolerance)
        continue;
      on.push_back({std::fabs(p.x - a.x) + std::fabs(p.y - a.y), i});
    }
    std::sort(on.begin(), on.end());
    for (size_t k = 1; k < on.size(); ++k) {
      double length = on[k].first - on[k - 1].first;
      edges[on[k - 1].second].push_back({on[k].second, length});
      edges[on[k].second].push_back({on[k - 1].second, length});
    }
  }
  auto nearest = [&](Point target) {
    size_t best = 0;
    double distance = std::numeric_limits<double>::infinity();
    for (size_t i = 0; i < points.size(); ++i) {
      double each = std::fabs(points[i].x - target.x) + std::fabs(points[i].y - target.y);
      if (each < distance - 1e-12) distance = each, best = i;
    }
    return best;
  };
  size_t source = nearest(from), sink = nearest(to);
  std::vector<double> distance(points.size(), std::numeric_limits<double>::infinity());
  using Entry = std::pair<double, size_t>;
  std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> open;
  distance[source] = 0;
  open.push({0, source});
  while (!open.empty()) {
    auto [d, at] = open.top();
    open.pop();
    if (at == sink) return d;
    if (d > distance[at]) continue;
    for (const auto& [next, length] : edges[at])
      if (d + length < distance[next] - 1e-12) {
        distance[next] = d + length;
        open.push({distance[next], next});
      }
  }
  return -1;
}

// Lengthening by detours

namespace {

// One detour laid loop by loop, each loop the best by `better`; empty when
// the loops so chosen leave no room for the steps
std::optional<std::vector<Gcell>> lay_loops(const ChannelGraph& graph, const std::vector<Gcell>& path,
                                            int target_steps, size_t split, const std::vector<Gcell>& keep_out,
                                            const RunMap* runs) {
  int columns = graph.columns(), rows = graph.rows();
  auto index = [&](Gcell cell) { return cell.row * columns + cell.column; };
  std::vector<char> crowded(static_cast<size_t>(columns) * rows, 0);
  for (const Gcell& cell : keep_out)
    for (int dx = -1; dx <= 1; ++dx)
      for (int dy = -1; dy <= 1; ++dy) {
        Gcell around{cell.column + dx, cell.row + dy};
        if (around.column >= 0 && around.row >= 0 && around.column < columns && around.row < rows)
          crowded[index(around)] = 1;
      }
  auto charged = [&](Gcell from, Gcell to) { return runs && charged_step(graph, *runs, from, to) ? 1 : 0; };

  std::vector<Gcell> result = path;
  std::vector<int> position(static_cast<size_t>(columns) * rows, -1);
  while (static_cast<int>(result.size()) - 1 < target_steps) {
    int need = (target_steps - (static_cast<int>(result.size()) - 1)) / 2;
    std::fill(position.begin(), position.end(), -1);
    for (size_t i = 0; i < result.size(); ++i) position[index(result[i])] = static_cast<int>(i);
    int n = static_cast<int>(result.size());

    // check one gcell of a candidate U of width w and depth d on the run
    // starting at i; a leg gcell's check does not depend on the depth, so
    // the legs are checked once as the U deepens
    auto check = [&](int i, int w, int d, Gcell cell, int at) {
      auto mapped = [&](int j) { return j <= i ? j : j + 2 * d; };
      if (!graph.is_free(cell) || crowded[index(cell)]) return false;
      for (int dx = -1; dx <= 1; ++dx)
        for (int dy = -1; dy <= 1; ++dy) {
          Gcell around{cell.column + dx, cell.row + dy};
          if (around.column < 0 || around.row < 0 || around.column >= columns || around.row >= rows) continue;
          int j = position[index(around)];
          if (j < 0 || (j > i && j < i + w)) continue;
          if (dx == 0 && dy == 0) return false;
          if (std::abs(at - mapped(j)) > 2) return false;
        }
      return true;
    };

    // Loops are ranked by charged steps per added step, then depth, then
    // width, then nearness to the driver
    int best_i = -1, best_w = 0, best_d = 0, best_vx = 0, best_vy = 0, best_charge = 0;
    auto better = [&](int charge, int d, int w) {
      if (best_d == 0) return true;
      long left = static_cast<long>(charge) * (2 * best_d), right = static_cast<long>(best_charge) * (2 * d);
      if (left != right) return left < right;
      if (d != best_d) return d > best_d;
      return w < best_w;
    };
    for (int i = static_cast<int>(split) + 1; i < n; ++i)
      for (int w = 2; w <= 4 && i + w <= n - 1; ++w) {
        int ux = result[i + 1].column - result[i].column, uy = result[i + 1].row - result[i].row;
        bool straight = true;
        for (int t = 1; t < w && straight; ++t)
          if (result[i + t + 1].column - result[i + t].column != ux || result[i + t + 1].row - result[i + t].row != uy)
            straight = false;
        if (!straight) continue;
        for (int side = -1; side <= 1; side += 2) {
          int vx = -uy * side, vy = ux * side;
          int legs = 0;
          for (int d = 1; d <= need; ++d) {
            Gcell up{result[i].column + d * vx, result[i].row + d * vy};
            if (!check(i, w, d, up, i + d)) break;
            Gcell down{result[i + w].column + (d - 1) * vx, result[i + w].row + (d - 1) * vy};
            if (d > 1 && !check(i, w, d, down, i + d + w + 1)) break;
            bool fits = true;
            int bottom = 0;
            for (int t = 1; t <= w && fits; ++t) {
              Gcell cell{result[i + t].column + d * vx, result[i + t].row + d * vy};
              fits = check(i, w, d, cell, i + d + t);
              bottom += charged({cell.column - ux, cell.row - uy}, cell);
            }
            if (!fits) break;
            // each leg gains a step at the bottom of the U
            Gcell up_above{up.column - vx, up.row - vy};
            Gcell down_foot{result[i + w].column + d * vx, result[i + w].row + d * vy};
            legs += charged(up_above, up) + charged({down_foot.column - vx, down_foot.row - vy}, down_foot);
            if (better(legs + bottom, d, w))
              best_i = i, best_w = w, best_d = d, best_vx = vx, best_vy = vy, best_charge = legs + bottom;
          }
        }
      }
    if (best_d == 0) return std::nullopt;

    // apply the U
    std::vector<Gcell> next(result.begin(), result.begin() + best_i + 1);
    for (int k = 1; k <= best_d; ++k)
      next.push_back({result[best_i].column + k * best_vx, result[best_i].row + k * best_vy});
    for (int t = 1; t <= best_w; ++t)
      next.push_back({result[best_i + t].column + best_d * best_vx, result[best_i + t].row + best_d * best_vy});
    for (int k = best_d - 1; k >= 1; --k)
      next.push_back({result[best_i + best_w].column + k * best_vx, result[best_i + best_w].row + k * best_vy});
    next.insert(next.end(), result.begin() + best_i + best_w, result.end());
    result.swap(next);
  }
  return result;
}

}  // namespace

bool charged_step(const ChannelGraph& graph, const RunMap& runs, Gcell from, Gcell to) {
  int columns = graph.columns(), rows = graph.rows();
  unsigned char bit = from.row == to.row ? 1 : 2;
  auto run = [&](int c, int r) {
    return c >= 0 && r >= 0 && c < columns && r < rows && (runs[static_cast<size_t>(r) * columns + c] & bit);
  };
  auto beside = [&](Gcell cell) {
    if (bit == 1) return run(cell.column, cell.row) || run(cell.column, cell.row - 1) || run(cell.column, cell.row + 1);
    return run(cell.column, cell.row) || run(cell.column - 1, cell.row) || run(cell.column + 1, cell.row);
  };
  return beside(from) || beside(to);
}

int charged_steps(const ChannelGraph& graph, const RunMap* runs, const std::vector<Gcell>& path) {
  if (!runs) return 0;
  int count = 0;
  for (size_t k = 1; k < path.size(); ++k) count += charged_step(graph, *runs, path[k - 1], path[k]);
  return count;
}

std::optional<std::vector<Gcell>> lengthen(const ChannelGraph& graph, const std::vector<Gcell>& path, int target_steps,
                                           size_t split, const std::vector<Gcell>& keep_out, const RunMap* runs) {
  if (path.empty()) return std::nullopt;
  int current = static_cast<int>(path.size()) - 1;
  if (target_steps < current || (target_steps - current) % 2 != 0) return std::nullopt;
  if (target_steps == current) return path;
  if (runs && runs->size() != static_cast<size_t>(graph.columns()) * graph.rows())
    throw std::invalid_argument("run map does not match the channel graph");
  // Loops of the fewest charged steps can use up the room that a deep loop
  // needs, so the detour is laid again ignoring the charge
  if (runs) {
    auto clean = lay_loops(graph, path, target_steps, split, keep_out, runs);
    if (clean) return clean;
  }
  return lay_loops(graph, path, target_steps, split, keep_out, nullptr);
}

int guided_steps(const std::vector<Gcell>& path, const std::vector<Gcell>& pins) {
  if (path.size() < 2) return 0;
  std::set<std::pair<int, int>> allowed;
  for (const Gcell& cell : path) allowed.insert({cell.column, cell.row});
  for (const Gcell& cell : pins) allowed.insert({cell.column, cell.row});
  std::map<std::pair<int, int>, int> steps{{{path.front().column, path.front().row}, 0}};
  std::deque<std::pair<int, int>> queue{{path.front().column, path.front().row}};
  std::pair<int, int> goal{path.back().column, path.back().row};
  while (!queue.empty()) {
    auto at = queue.front();
    queue.pop_front();
    if (at == goal) return steps[at];
    for (int heading = 0; heading < 4; ++heading) {
      std::pair<int, int> next{at.first + step_x[heading], at.second + step_y[heading]};
      if (!allowed.count(next) || steps.count(next)) continue;
      steps[next] = steps[at] + 1;
      queue.push_back(next);
    }
  }
  return -1;
}

}  // namespace sinope
