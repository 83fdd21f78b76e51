// First repeater clearance
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <functional>
#include <iostream>
#include <map>
#include <optional>
#include <queue>
#include <set>

#include "check.h"
#include "planner.h"
#include "routing.h"
#include "sites.h"
#include "stage_grid.h"

using namespace sinope;

namespace {

// clearance of a first repeater, and how far its new way may lie from the cut, in gcells
const int clearance = 4;
const int reroute_radius = 6;

std::string show(Gcell cell) { return "(" + std::to_string(cell.column) + "," + std::to_string(cell.row) + ")"; }

std::string show_path(const std::vector<Gcell>& path) {
  std::string text;
  for (const Gcell& cell : path) text += (text.empty() ? "" : " ") + show(cell);
  return text;
}

int chebyshev(Gcell a, Gcell b) { return std::max(std::abs(a.column - b.column), std::abs(a.row - b.row)); }

int at(const std::vector<int>& map, const ChannelGraph& graph, Gcell cell) {
  return map[static_cast<size_t>(cell.row) * graph.columns() + cell.column];
}

// A horizontal channel the given number of gcells tall across a 259.2 um
// die of 2.16 um gcells, between two rows of two partitions 21.6 um tall
// that meet at x = 129.6 um. Each partition has its clock port at x = 40
// or 220 um on the edge that faces the channel, and the root pin lies in
// the channel at x = 120 um. The tree is one level of four branches from a
// node near the middle, two running west and two east, each 46 to 50
// gcells long. A BUFx4 reaches 23.8 um at fan-out 4, so every branch takes
// a repeater 11 gcells out, where the two branches heading the same way
// still share the channel.
Problem channel_problem(int channel_rows) {
  const double pitch = 2.16, wall = 10 * pitch, half = 60 * pitch;
  double top = 2 * wall + channel_rows * pitch;
  Problem problem;
  problem.design = "channel_top";
  problem.die = {0, 0, 2 * half, top};
  problem.core = problem.die;
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {0, 0};
  problem.gcell = pitch;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks.push_back({"clk", "u_clkbuf/Y", "clk_root", {120.0, wall + channel_rows * pitch / 2}});
  problem.root_arrivals.push_back({"clk", "func", "ss", 80.0, 22.0});
  problem.root_arrivals.push_back({"clk", "func", "ff", 45.0, 13.0});
  struct Part {
    std::string name;
    Box box;
    Point pin;
    char side;
  };
  std::vector<Part> parts = {{"u_sw", {0, 0, half, wall}, {40.0, wall}, 'N'},
                             {"u_se", {half, 0, 2 * half, wall}, {220.0, wall}, 'N'},
                             {"u_nw", {0, top - wall, half, top}, {40.0, top - wall}, 'S'},
                             {"u_ne", {half, top - wall, 2 * half, top}, {220.0, top - wall}, 'S'}};
  for (const Part& part : parts) {
    problem.obstacles.push_back({"partition", part.name, part.box});
    problem.sinks.push_back({"clk", part.name, "clk", "part_a", part.pin, part.side, "N", "M5"});
    problem.sink_arcs.push_back({part.name, "clk", "ss", 300, 330, 2.1});
    problem.sink_arcs.push_back({part.name, "clk", "ff", 165, 182, 2.0});
  }
  return problem;
}

// Plan of one channel with its progress lines
struct Planned {
  int rows = 0;
  Problem problem;
  std::vector<StageTable> tables;
  PlanOptions options;
  Plan plan;
  std::vector<std::string> log;
};

Planned plan_channel(int channel_rows) {
  Planned out;
  out.rows = channel_rows;
  out.problem = channel_problem(channel_rows);
  out.tables = synthesize({}).second;
  std::vector<std::string>* log = &out.log;
  out.options.progress = [log](const std::string& line) { log->push_back(line); };
  std::cout << "unit: planning a channel " << channel_rows << " gcells tall" << std::endl;
  out.plan = plan_trunk(out.problem, out.tables, out.options).plan;
  out.options.progress = nullptr;
  for (const std::string& line : out.log)
    if (line.rfind("warning:", 0) == 0 || line.find("routed another way") != std::string::npos ||
        line.rfind("unbalanced", 0) == 0)
      std::cout << "unit: " << line << std::endl;
  return out;
}

// Plan each channel once for every case
const Planned& wide() {
  static const Planned planned = plan_channel(23);
  return planned;
}

const Planned& middle() {
  static const Planned planned = plan_channel(15);
  return planned;
}

const Planned& narrow() {
  static const Planned planned = plan_channel(4);
  return planned;
}

bool logged(const Planned& planned, const std::string& start, const std::string& text) {
  for (const std::string& line : planned.log)
    if (line.rfind(start, 0) == 0 && line.find(text) != std::string::npos) return true;
  return false;
}

// Repeaters that the planner says it routed another way for clearance
bool moved(const Planned& planned, const std::string& repeater) {
  return logged(planned, repeater + ": ", "routed another way");
}

// Repeaters it warns about, keeping them near another branch
bool warned(const Planned& planned, const std::string& repeater) {
  return logged(planned, "warning: " + repeater + ": ", "within " + std::to_string(clearance) + " gcells");
}

// Gcells of one branch from its driver's gcell to its load's, along the
// links that its net's segments draw between gcell centres; empty when they
// do not join
std::vector<Gcell> branch_gcells(const ChannelGraph& graph, const std::vector<const PlanSegment*>& segments,
                                 Gcell from, Gcell to) {
  auto on_centre = [&](Point point, Gcell& cell) {
    cell = graph.gcell_at(point);
    Point centre = graph.centre(cell);
    return std::fabs(centre.x - point.x) < 1e-3 && std::fabs(centre.y - point.y) < 1e-3;
  };
  std::map<Gcell, std::set<Gcell>> links;
  for (const PlanSegment* segment : segments) {
    Gcell a, b;
    if (!on_centre(segment->from, a) || !on_centre(segment->to, b)) continue;
    int dx = (b.column > a.column) - (b.column < a.column), dy = (b.row > a.row) - (b.row < a.row);
    int steps = std::abs(b.column - a.column) + std::abs(b.row - a.row);
    for (int k = 0; k < steps; ++k) {
      Gcell here{a.column + k * dx, a.row + k * dy}, next{a.column + (k + 1) * dx, a.row + (k + 1) * dy};
      links[here].insert(next);
      links[next].insert(here);
    }
  }

  // walk the links breadth first; a net is a tree, so the way is its own
  std::map<Gcell, Gcell> parent{{from, from}};
  std::queue<Gcell> queue;
  queue.push(from);
  while (!queue.empty() && !parent.count(to)) {
    Gcell cell = queue.front();
    queue.pop();
    for (const Gcell& next : links[cell])
      if (!parent.count(next)) parent[next] = cell, queue.push(next);
  }
  if (!parent.count(to)) return {};
  std::vector<Gcell> path{to};
  while (!(path.back() == from)) path.push_back(parent[path.back()]);
  std::reverse(path.begin(), path.end());
  return path;
}

// One branch of a tree level with repeaters: its first piece, which
// belongs to the driver's net and ends at the first repeater, and the
// pieces behind it
struct Branch {
  const PlanBranch* first = nullptr;
  std::vector<Gcell> head;                 // first piece, driver gcell to repeater pin gcell
  std::vector<const PlanBranch*> pieces;   // every piece, first included
  std::vector<int> piece_steps;
  int rest_steps = 0;                      // steps from the first repeater to the branch's load
  Gcell load;
  Gcell pin() const { return head.back(); }
  int steps() const { return static_cast<int>(head.size()) - 1; }
};

// First pieces of every repeated tree level by net, with the geometry to
// judge them
struct Layout {
  ChannelGraph graph;
  std::map<std::string, CellInfo> cells;
  std::map<std::string, const PlanNode*> nodes;
  std::map<std::pair<std::string, int>, const PlanLevel*> levels;
  std::map<std::string, std::vector<Branch>> nets;
  std::vector<std::string> faults;

  explicit Layout(const Planned& planned)
      : graph(planned.problem.die, planned.problem.gcell, planned.problem.obstacles) {
    const Plan& plan = planned.plan;
    for (const CellInfo& cell : planned.tables.front().cells) cells[cell.master] = cell;
    for (const PlanNode& node : plan.nodes) nodes[node.name] = &node;
    for (const PlanLevel& level : plan.levels) levels[{level.clock, level.index}] = &level;
    std::map<std::string, std::vector<const PlanSegment*>> segments;
    for (const PlanSegment& segment : plan.segments) segments[segment.net].push_back(&segment);
    std::map<std::string, const PlanBranch*> driven;
    for (const PlanBranch& branch : plan.branches)
      if (nodes.count(branch.driver) && kind(branch.clock, branch.level) == "repeater") driven[branch.driver] = &branch;

    // follow every first piece through its repeaters to the branch's load
    for (const PlanBranch& branch : plan.branches) {
      if (kind(branch.clock, branch.level) != "tree" || kind(branch.clock, branch.level + 1) != "repeater") continue;
      Branch each;
      each.first = &branch;
      for (const PlanBranch* piece = &branch; piece; piece = driven.count(piece->load) ? driven[piece->load] : nullptr) {
        if (!nodes.count(piece->driver) || !nodes.count(piece->load)) {
          faults.push_back(piece->net + ": a piece without a cell at one end");
          break;
        }
        std::vector<Gcell> path = branch_gcells(graph, segments[piece->net], pin(piece->driver), pin(piece->load));
        if (path.empty()) {
          faults.push_back(piece->net + ": the segments do not join " + piece->driver + " to " + piece->load);
          break;
        }
        if (each.pieces.empty()) each.head = path;
        else each.rest_steps += static_cast<int>(path.size()) - 1;
        each.pieces.push_back(piece);
        each.piece_steps.push_back(static_cast<int>(path.size()) - 1);
        each.load = path.back();
      }
      if (!each.head.empty()) nets[branch.net].push_back(each);
    }
  }

  std::string kind(const std::string& clock, int index) const {
    auto found = levels.find({clock, index});
    return found == levels.end() ? "" : found->second->kind;
  }

  // Gcell of a cell's pins; the synthetic tables give no pin centres, so
  // the cell's centre stands in for both
  Gcell pin(const std::string& node) const {
    const PlanNode& placed = *nodes.at(node);
    const CellInfo& cell = cells.at(placed.cell);
    return graph.gcell_at({placed.position.x + cell.width / 2, placed.position.y + cell.height / 2});
  }

  // Least Chebyshev distance between a branch's first repeater pin and the
  // first pieces of the other branches of its net, and between their ends
  // and its own first piece
  int distance(const std::vector<Branch>& net, size_t own) const {
    int least = 1 << 30;
    for (size_t other = 0; other < net.size(); ++other) {
      if (other == own) continue;
      for (const Gcell& cell : net[other].head) least = std::min(least, chebyshev(net[own].pin(), cell));
      for (const Gcell& cell : net[own].head) least = std::min(least, chebyshev(net[other].pin(), cell));
    }
    return least;
  }
};

// Another way for a branch's first piece that the planner must take when
// its first repeater lacks the clearance: a pin gcell within 6 steps of the
// cut with a free site, exactly the cut's steps from the driver, clear of
// the other first pieces, whose own gcells keep as far from their ends,
// that keeps the separation rule and leaves the rest of the branch room to
// keep its steps; empty when there is none
std::optional<std::vector<Gcell>> clear_way(const Planned& planned, const Layout& layout,
                                            const std::vector<Branch>& net, size_t own, int least) {
  const ChannelGraph& graph = layout.graph;
  const Branch& branch = net[own];
  Gcell driver = branch.head.front(), cut = branch.pin();
  int ahead = branch.steps();

  // sites left free by every other cell of the plan
  SiteMap sites(planned.problem);
  double reserve = 0;
  for (const auto& [name, cell] : layout.cells) reserve = std::max(reserve, cell.width);
  for (const PlanNode& node : planned.plan.nodes)
    if (node.name != branch.first->load)
      sites.occupy(node.position, std::max(reserve, layout.cells.at(node.cell).width), layout.cells.at(node.cell).height);
  const CellInfo& repeater = layout.cells.at(layout.nodes.at(branch.first->load)->cell);
  auto has_site = [&](Gcell cell) {
    Point centre = graph.centre(cell);
    double half = graph.pitch() / 2;
    Box box{centre.x - half, centre.y - half, centre.x + half, centre.y + half};
    return !sites.sites_for(box, repeater.width / 2, std::max(reserve, repeater.width), repeater.height, 1).empty();
  };

  std::vector<Gcell> others, ends;
  NetPaths siblings;
  for (size_t other = 0; other < net.size(); ++other)
    if (other != own) {
      others.insert(others.end(), net[other].head.begin(), net[other].head.end());
      ends.push_back(net[other].pin());
      siblings.branches.push_back(net[other].head);
    }
  // faults the other pieces have among themselves do not count against the way
  std::vector<std::string> present = separation_faults(siblings);
  std::set<std::string> standing(present.begin(), present.end());
  auto near = [&](Gcell cell, const std::vector<Gcell>& set) {
    for (const Gcell& each : set)
      if (chebyshev(cell, each) < least) return true;
    return false;
  };

  std::vector<int> from_driver = step_map(graph, driver), from_cut = step_map(graph, cut);
  for (int row = 0; row < graph.rows(); ++row)
    for (int column = 0; column < graph.columns(); ++column) {
      Gcell cell{column, row};
      if (!graph.is_free(cell) || at(from_driver, graph, cell) != ahead) continue;
      int away = at(from_cut, graph, cell);
      if (away < 0 || away > reroute_radius || near(cell, others) || !has_site(cell)) continue;
      std::vector<int> to_cell = step_map(graph, cell);
      int home = at(to_cell, graph, branch.load);
      if (home < 0 || home > branch.rest_steps || (branch.rest_steps - home) % 2) continue;

      // walk every shortest way in, clear of the other pieces' ends
      std::optional<std::vector<Gcell>> found;
      std::vector<Gcell> way{driver};
      long budget = 200000;
      std::function<void()> extend = [&]() {
        if (found || --budget < 0) return;
        if (way.back() == cell) {
          NetPaths trial = siblings;
          trial.branches.push_back(way);
          bool kept = true;
          for (const std::string& fault : separation_faults(trial)) kept = kept && standing.count(fault);
          if (kept) found = way;
          return;
        }
        Gcell here = way.back();
        for (Gcell next : {Gcell{here.column + 1, here.row}, Gcell{here.column, here.row + 1},
                           Gcell{here.column - 1, here.row}, Gcell{here.column, here.row - 1}}) {
          if (!graph.is_free(next) || at(to_cell, graph, next) != at(to_cell, graph, here) - 1 || near(next, ends)) continue;
          way.push_back(next);
          extend();
          way.pop_back();
        }
      };
      extend();
      if (found) return found;
    }
  return std::nullopt;
}

// Longest piece a cell drives at a fan-out into a load with its output
// slew within the limit at every corner, driven at the limit
double reach(const std::vector<StageModel>& models, const std::string& cell, int fanout, const std::string& load,
             double limit) {
  double longest = 1e30;
  for (const StageModel& model : models) {
    const StageGrid* grid = model.grid(cell, fanout);
    if (!grid || !model.cell(load)) return 0;
    double slew = std::min(limit, grid->slews.back());
    double capacitance = std::max(model.cell(load)->input_capacitance, grid->loads.front());
    auto fits = [&](double length) {
      auto found = grid->lookup(std::max(length, grid->lengths.front()), capacitance, slew);
      return found && found->second <= limit;
    };
    double low = 0, high = grid->lengths.back();
    if (fits(high)) {
      low = high;
    } else {
      for (int step = 0; step < 50; ++step) {
        double middle = (low + high) / 2;
        (fits(middle) ? low : high) = middle;
      }
    }
    longest = std::min(longest, low);
  }
  return longest;
}

// Worst output slew of a piece over the corners, driven at the limit
double piece_slew(const std::vector<StageModel>& models, const std::string& cell, int fanout, const std::string& load,
                  double length, double limit) {
  double worst = 0;
  for (const StageModel& model : models) {
    const StageGrid* grid = model.grid(cell, fanout);
    if (!grid || !model.cell(load)) return 1e30;
    double capacitance = std::max(model.cell(load)->input_capacitance, grid->loads.front());
    auto found = grid->lookup(std::max(length, grid->lengths.front()), capacitance, std::min(limit, grid->slews.back()));
    if (!found) return 1e30;
    worst = std::max(worst, found->second);
  }
  return worst;
}

// Spread of planned lengths of every tree and repeater level, largest first
std::vector<std::string> level_spreads(const Plan& plan, double allowed) {
  std::map<std::pair<std::string, int>, std::string> kinds;
  for (const PlanLevel& level : plan.levels) kinds[{level.clock, level.index}] = level.kind;
  std::map<std::pair<std::string, int>, std::pair<double, double>> range;
  for (const PlanBranch& branch : plan.branches) {
    std::string kind = kinds[{branch.clock, branch.level}];
    if (kind != "tree" && kind != "repeater") continue;
    auto found = range.emplace(std::make_pair(branch.clock, branch.level), std::make_pair(branch.length, branch.length));
    found.first->second.first = std::min(found.first->second.first, branch.length);
    found.first->second.second = std::max(found.first->second.second, branch.length);
  }
  std::vector<std::string> faults;
  for (const auto& [level, lengths] : range) {
    std::cout << "unit: " << level.first << " level " << level.second << " from " << lengths.first << " to "
              << lengths.second << " um" << std::endl;
    if (lengths.second - lengths.first > allowed)
      faults.push_back(level.first + " level " + std::to_string(level.second) + " from " + check::show(lengths.first) +
                       " to " + check::show(lengths.second) + " um");
  }
  if (range.empty()) faults.push_back("no tree or repeater level");
  return faults;
}

// Report every first repeater with its clearance
void show_clearances(const Layout& layout) {
  for (const auto& [net, branches] : layout.nets)
    for (size_t b = 0; b < branches.size(); ++b)
      std::cout << "unit: " << branches[b].first->load << " at " << show(branches[b].pin()) << ", "
                << branches[b].steps() << " steps from " << show(branches[b].head.front()) << ", clearance "
                << layout.distance(branches, b) << " gcells" << std::endl;
}

}  // namespace

// A channel 23 gcells tall. The node stands near its middle, and the
// branches to the two southern ports share a trunk down to a few gcells
// above their leaves, where they part west and east. Their first cuts fall
// just past the split, and one of them within 4 gcells of the trunk they
// share, so it must be routed another way, which the channel leaves room
// for.
TEST_CASE("clearance.wide_channel_met") {
  const Planned& planned = wide();
  Layout layout(planned);
  show_clearances(layout);
  CHECK_MSG(layout.faults.empty(), layout.faults.front());
  CHECK_MSG(!layout.nets.empty(), "no tree level with repeaters, so the case proves nothing");

  // check every first repeater against the other branches of its net
  int moves = 0;
  for (const auto& [net, branches] : layout.nets) {
    CHECK_MSG(branches.size() >= 2, net + " drives one branch, so the case proves nothing");
    for (size_t b = 0; b < branches.size(); ++b) {
      const std::string& repeater = branches[b].first->load;
      int distance = layout.distance(branches, b);
      CHECK_MSG(distance >= clearance, repeater + " at " + show(branches[b].pin()) + " is " + std::to_string(distance) +
                                           " gcells from another branch of " + net);
      CHECK_MSG(!warned(planned, repeater), repeater + " is warned about, though it keeps its clearance");
      moves += moved(planned, repeater);
    }
  }
  CHECK_MSG(moves > 0, "no first repeater was routed another way, so the case proves nothing");
}

// The piece ahead of a first repeater moved for clearance stays a shortest
// path of exactly the cut's steps, so the router has no detour to cut, and
// the rest of its branch keeps its steps. Every level still has one length:
// with 2.16 um gcells a multiple of the row and the site and no pin centres
// in the table, the lengths agree exactly.
TEST_CASE("clearance.moved_piece_shortest") {
  const Planned& planned = wide();
  Layout layout(planned);
  CHECK_MSG(layout.faults.empty(), layout.faults.front());

  int checked = 0;
  for (const auto& [net, branches] : layout.nets)
    for (const Branch& branch : branches) {
      const std::string& repeater = branch.first->load;

      // compare every branch's pieces with the net's first branch
      CHECK_MSG(branch.piece_steps == branches.front().piece_steps,
                repeater + ": its branch's pieces differ in steps from those of " + branches.front().first->load);
      if (!moved(planned, repeater)) continue;

      // measure the moved piece against a shortest path between its ends
      auto shortest = layout.graph.route(branch.head.front(), branch.pin());
      CHECK_MSG(shortest.has_value(), repeater + ": no path from its driver");
      int least = static_cast<int>(shortest->size()) - 1;
      std::cout << "unit: " << repeater << " moved to " << show(branch.pin()) << ", its piece " << branch.steps()
                << " steps against a shortest path of " << least << ": " << show_path(branch.head) << std::endl;
      CHECK_MSG(branch.steps() == least, repeater + ": its piece takes " + std::to_string(branch.steps()) +
                                             " steps where a shortest path takes " + std::to_string(least));
      std::set<Gcell> distinct(branch.head.begin(), branch.head.end());
      CHECK_MSG(distinct.size() == branch.head.size(), repeater + ": its piece passes a gcell twice");
      ++checked;
    }
  CHECK_MSG(checked > 0, "no first repeater was routed another way, so the case proves nothing");

  // compare the lengths of every level and audit the plan
  std::vector<std::string> spreads = level_spreads(planned.plan, 1e-4);
  CHECK_MSG(spreads.empty(), spreads.front());
  std::vector<std::string> audit = audit_plan(planned.problem, planned.tables, planned.plan);
  for (const std::string& fault : audit) std::cout << "unit: audit: " << fault << std::endl;
  CHECK_MSG(audit.empty(), audit.front());
}

// A channel 4 gcells tall. The two branches that head west from the node
// keep within 3 rows of each other, and whichever cut lies farther out has
// its piece pass the other's column, so no way meets the clearance. Every
// first repeater that lacks it must be warned about, only those, and the
// plan must stay legal with its levels matched.
TEST_CASE("clearance.narrow_channel_warned") {
  const Planned& planned = narrow();
  Layout layout(planned);
  show_clearances(layout);
  CHECK_MSG(layout.faults.empty(), layout.faults.front());

  // check that the channel is 4 gcells tall at the node
  CHECK_MSG(!layout.nets.empty(), "no tree level with repeaters, so the case proves nothing");
  Gcell node = layout.nets.begin()->second.front().head.front();
  int rows = 0;
  for (int row = 0; row < layout.graph.rows(); ++row) rows += layout.graph.is_free({node.column, row});
  CHECK_EQ(rows, 4);

  // compare the warnings with the clearances, and look for a way out
  int crowded = 0;
  for (const auto& [net, branches] : layout.nets)
    for (size_t b = 0; b < branches.size(); ++b) {
      const std::string& repeater = branches[b].first->load;
      bool near = layout.distance(branches, b) < clearance;
      crowded += near;
      CHECK_MSG(near == warned(planned, repeater),
                repeater + (near ? " lacks its clearance without a warning" : " is warned about but keeps its clearance"));
      if (!near) continue;
      auto way = clear_way(planned, layout, branches, b, clearance);
      CHECK_MSG(!way, repeater + " could be routed clear by " + show_path(*way));
    }
  CHECK_MSG(crowded > 0, "every first repeater keeps its clearance, so the case proves nothing");

  // check that the plan stays legal and matched
  CHECK_MSG(planned.plan.unbalanced.empty(), planned.plan.unbalanced.front().port + " " +
                                                 planned.plan.unbalanced.front().reason);
  std::vector<std::string> audit = audit_plan(planned.problem, planned.tables, planned.plan);
  for (const std::string& fault : audit) std::cout << "unit: audit: " << fault << std::endl;
  CHECK_MSG(audit.empty(), audit.front());
  std::vector<std::string> spreads = level_spreads(planned.plan, 1e-4);
  CHECK_MSG(spreads.empty(), spreads.front());
}

// A channel 15 gcells tall. The node stands at row 16, and the branch to
// the south-west port runs down to row 13 before it turns west, so the
// branch to the north-west port, which runs west along row 16, has its
// first cut 3 rows above the other's piece. It can climb one row at the
// node and run west along row 17 instead, 11 steps to (50,17), 4 gcells
// from the other piece and its end. A first repeater left within 4 gcells
// of another branch, in a net where no branch was moved, must have had no
// such way.
TEST_CASE("clearance.way_taken_when_clear") {
  const Planned& planned = middle();
  Layout layout(planned);
  show_clearances(layout);
  CHECK_MSG(layout.faults.empty(), layout.faults.front());

  int crowded = 0;
  for (const auto& [net, branches] : layout.nets) {
    bool any_moved = false;
    for (const Branch& branch : branches) any_moved = any_moved || moved(planned, branch.first->load);
    for (size_t b = 0; b < branches.size(); ++b) {
      const std::string& repeater = branches[b].first->load;
      if (layout.distance(branches, b) >= clearance) continue;
      ++crowded;
      CHECK_MSG(warned(planned, repeater), repeater + " lacks its clearance without a warning");
      if (any_moved) continue;
      auto way = clear_way(planned, layout, branches, b, clearance);
      if (way) std::cout << "unit: " << repeater << " could be routed clear by " << show_path(*way) << std::endl;
      CHECK_MSG(!way, repeater + " is kept within " + std::to_string(clearance) +
                          " gcells of another branch, though it could be routed clear by " + show_path(*way));
    }
  }
  std::cout << "unit: " << crowded << " first repeaters within " << clearance << " gcells" << std::endl;
}

// Every piece of every repeated level stays within what its cell reaches
// within the slew limit: at the level's fan-out for the first piece, at
// fan-out one behind a repeater, into the cell that the piece drives.
TEST_CASE("clearance.pieces_within_reach") {
  std::vector<std::string> faults;
  int pieces = 0;
  for (const Planned* planned : {&wide(), &middle(), &narrow()}) {
    Layout layout(*planned);
    CHECK_MSG(layout.faults.empty(), layout.faults.front());
    std::vector<StageModel> models;
    for (const StageTable& table : planned->tables) models.emplace_back(table);
    double limit = planned->options.slew_limit;

    for (const auto& [net, branches] : layout.nets)
      for (const Branch& branch : branches)
        for (const PlanBranch* piece : branch.pieces) {
          const PlanLevel& level = *layout.levels.at({piece->clock, piece->level});
          const std::string& cell = layout.nodes.at(piece->driver)->cell;
          const std::string& load = layout.nodes.at(piece->load)->cell;
          double longest = reach(models, cell, level.fanout, load, limit);
          double slew = piece_slew(models, cell, level.fanout, load, piece->length, limit);
          ++pieces;
          if (piece->length <= longest + 1e-6) continue;
          faults.push_back(std::to_string(planned->rows) + " gcells: " + piece->net + " to " + piece->load + ": " +
                           check::show(piece->length) + " um from " + cell +
                           " at fan-out " + std::to_string(level.fanout) + ", which reaches " + check::show(longest) +
                           " um (" + check::show(slew) + " ps)");
          std::cout << "unit: " << faults.back() << std::endl;
        }
  }
  std::cout << "unit: " << pieces << " pieces, " << faults.size() << " beyond their cell's reach" << std::endl;
  CHECK_MSG(pieces > 0, "no repeated level, so the case proves nothing");
  CHECK_MSG(faults.empty(), faults.front());
}
