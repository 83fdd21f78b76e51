// Trunk planning
#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <numeric>
#include <sstream>
#include <tuple>
#include <unordered_map>

#include "planner_impl.h"
#include "text_io.h"

namespace sinope {

namespace {

const double infinity = std::numeric_limits<double>::infinity();
const int max_repeaters = 24;
const int max_wire_options = 40;
const int max_split_options = 16;

const double root_route_slew = 0.5;  // share of the slew limit

// Largest shortfall of a tree branch that is made up by moving its load
// rather than by a detour (about 23 um with the router's gcells)
constexpr int max_siting_steps = 40;

// The router skips the planned stubs that run back to a gcell's centre and
// adds jogs of its own at the pins, which put two branches of a reduced-chip
// level 1.22 um apart, so a level must be long enough (in um) for that to
// stay within the 5% spread bar
const double min_level_length = 27.4;

// Loads of one net whose pins lie close together can be joined pin to pin
// by the router outside the guides, so one branch's path runs through the
// other's pin; 4 gcells leave a free gcell between two pin accesses that
// each reach a gcell beyond their own
constexpr int load_clearance = 4;

int chebyshev(Gcell a, Gcell b) { return std::max(std::abs(a.column - b.column), std::abs(a.row - b.row)); }
int manhattan(Gcell a, Gcell b) { return std::abs(a.column - b.column) + std::abs(a.row - b.row); }

std::vector<StageModel> make_models(const Problem& problem, const std::vector<StageTable>& tables) {
  if (tables.size() != problem.corners.size())
    throw std::invalid_argument("expected one stage table per corner of the problem");
  std::vector<StageModel> models;
  for (size_t i = 0; i < tables.size(); ++i) {
    if (tables[i].corner != problem.corners[i])
      throw std::invalid_argument("stage table of corner " + tables[i].corner + " given for corner " +
                                  problem.corners[i]);
    models.emplace_back(tables[i]);
  }
  return models;
}

}  // namespace

Planner::Planner(const Problem& problem, const std::vector<StageTable>& tables, const PlanOptions& options)
    : problem_(problem), options_(options), models_(make_models(problem, tables)),
      graph_(problem.die, problem.gcell, problem.obstacles), site_graph_(graph_), sites_(problem), timer_(problem, models_),
      pitch_(problem.gcell), modes_(problem.modes.size()), corners_(problem.corners.size()),
      scenarios_(problem.modes.size() * problem.corners.size()) {
  for (const CellInfo& cell : tables.front().cells) {
    for (const StageModel& model : models_)
      if (!model.cell(cell.master))
        throw std::invalid_argument("cell " + cell.master + " missing from the stage table of corner " +
                                    model.table().corner);
    if (models_.front().fanouts(cell.master).empty()) continue;
    cells_.push_back(cell.master);
    reserve_width_ = std::max(reserve_width_, cell.width);
  }
  if (cells_.empty()) throw std::invalid_argument("no characterized trunk cell in the stage table");
  strongest_ = cells_.back();
  dont_touch_.insert(problem.dont_touch.begin(), problem.dont_touch.end());

  // every root net bare but for its ports until the fit puts cells on it
  Plan empty;
  PlanIndex bare(empty);
  for (size_t c = 0; c < corners_; ++c) root_loads_.push_back(timer_.root_loads(bare, c));

  // steer routes away from gcells with no site, where repeaters cannot go
  double height = cell_info(strongest_).height;
  std::vector<char> penalty(static_cast<size_t>(graph_.columns()) * graph_.rows(), 0);
  for (int row = 0; row < graph_.rows(); ++row)
    for (int column = 0; column < graph_.columns(); ++column) {
      if (!graph_.is_free({column, row})) continue;
      Point centre = graph_.centre({column, row});
      Box region{centre.x - pitch_ / 2, centre.y - pitch_ / 2, centre.x + pitch_ / 2, centre.y + pitch_ / 2};
      if (sites_.sites_for(region, cell_info(strongest_).width / 2, reserve_width_, height, 1).empty())
        penalty[static_cast<size_t>(row) * graph_.columns() + column] = 1;
    }
  graph_.set_penalty(penalty);
  site_graph_ = graph_.without_penalized();

  // mark the power straps on the trunk layers, which the routes keep clear of
  strap_runs_.assign(static_cast<size_t>(graph_.columns()) * graph_.rows(), 0);
  for (const Strap& strap : problem.straps) {
    unsigned char bit = strap.box.x1 - strap.box.x0 >= strap.box.y1 - strap.box.y0 ? 1 : 2;
    Gcell low = graph_.gcell_at({strap.box.x0, strap.box.y0}), high = graph_.gcell_at({strap.box.x1, strap.box.y1});
    for (int row = std::max(0, low.row); row <= std::min(graph_.rows() - 1, high.row); ++row)
      for (int column = std::max(0, low.column); column <= std::min(graph_.columns() - 1, high.column); ++column)
        strap_runs_[static_cast<size_t>(row) * graph_.columns() + column] |= bit;
  }
  if (options_.ndr.empty()) options_.ndr = options_.prefix + "trunk";
}

// Building blocks

void Planner::say(const std::string& text) const {
  if (options_.progress) options_.progress(text);
}

const CellInfo& Planner::cell_info(const std::string& master) const {
  const CellInfo* info = models_.front().cell(master);
  if (!info) throw std::invalid_argument("unknown cell " + master);
  return *info;
}

Point Planner::pin_of(const PlanNode& node) const {
  const CellInfo& info = cell_info(node.cell);
  return {node.position.x + info.width / 2, node.position.y + info.height / 2};
}

Point Planner::terminal(const PlanNode& node, bool output) const {
  const CellInfo& info = cell_info(node.cell);
  Point pin = output ? info.output_pin : info.input_pin;
  if (pin.x < 0) return pin_of(node);
  std::string orientation = sites_.orientation(node.position.y);
  if (orientation == "FS" || orientation == "S") pin.y = info.height - pin.y;
  if (orientation == "FN" || orientation == "S") pin.x = info.width - pin.x;
  return {node.position.x + pin.x, node.position.y + pin.y};
}

Gcell Planner::pin_gcell(Point pin) const {
  Gcell cell = graph_.gcell_at(pin);
  if (!graph_.is_free(cell)) cell = *nearest_free(cell);
  return cell;
}

Point Planner::driver_pin(const std::string& name) const {
  auto found = node_index_.find(name);
  if (found != node_index_.end()) return terminal(result_.nodes[found->second], true);
  return pin_of(name);
}

Point Planner::load_pin(const std::string& name) const {
  auto found = node_index_.find(name);
  if (found != node_index_.end()) return terminal(result_.nodes[found->second], false);
  return pin_of(name);
}

Point Planner::pin_of(const std::string& name) const {
  auto found = node_index_.find(name);
  if (found != node_index_.end()) return pin_of(result_.nodes[found->second]);
  size_t slash = name.rfind('/');
  for (const Sink& sink : problem_.sinks)
    if (sink.instance == name.substr(0, slash) && sink.pin == name.substr(slash + 1)) return sink.pin_position;
  throw std::invalid_argument("unknown load " + name);
}

// Gcells under a placed cell, any of which may hold its pins
std::vector<Gcell> Planner::footprint(const std::string& name) const {
  auto found = node_index_.find(name);
  if (found == node_index_.end()) return {};
  const PlanNode& each = result_.nodes[found->second];
  const CellInfo& info = cell_info(each.cell);
  Gcell low = graph_.gcell_at(each.position);
  Gcell high = graph_.gcell_at({each.position.x + info.width - 1e-3, each.position.y + info.height - 1e-3});
  std::vector<Gcell> cells;
  for (int column = low.column; column <= high.column; ++column)
    for (int row = low.row; row <= high.row; ++row) cells.push_back({column, row});
  return cells;
}

PlanNode* Planner::node(const std::string& name) {
  auto found = node_index_.find(name);
  return found == node_index_.end() ? nullptr : &result_.nodes[found->second];
}

std::string Planner::name(const std::string& clock, const std::string& role) const {
  std::string text = options_.prefix + clock + "_" + role;
  for (char& c : text)
    if (!std::isalnum(static_cast<unsigned char>(c)) && c != '_') c = '_';
  return text;
}

// Reserves the widest trunk cell so that any later choice of master fits,
// with the pin nearest the gcell's centre
std::optional<Point> Planner::place(const std::string& master, Gcell gcell) {
  auto sites = stub_sites(master, gcell);
  if (sites.empty()) return std::nullopt;
  sites_.occupy(sites.front().second, reserve_width_, cell_info(master).height);
  return sites.front().second;
}

std::optional<Point> Planner::place_near(const std::string& master, Point centre, double radius) {
  const CellInfo& info = cell_info(master);
  double width = std::max(info.width, reserve_width_);
  auto found = sites_.find(centre, width, info.height, radius);
  if (!found) return std::nullopt;
  sites_.occupy(*found, width, info.height);
  return found;
}

Box Planner::gcell_box(Gcell gcell) const {
  Point centre = graph_.centre(gcell);
  return {centre.x - pitch_ / 2, centre.y - pitch_ / 2, centre.x + pitch_ / 2, centre.y + pitch_ / 2};
}

bool Planner::has_site(const std::string& master, Gcell gcell) const {
  const CellInfo& info = cell_info(master);
  return !sites_.sites_for(gcell_box(gcell), info.width / 2, std::max(info.width, reserve_width_), info.height, 1)
              .empty();
}

// Free sites whose pin lies in a gcell, with the pin's distance from the
// gcell centre, shortest first
std::vector<std::pair<double, Point>> Planner::stub_sites(const std::string& master, Gcell gcell) const {
  const CellInfo& info = cell_info(master);
  Point centre = graph_.centre(gcell);
  std::vector<std::pair<double, Point>> found;
  for (const Point& site : sites_.sites_for(gcell_box(gcell), info.width / 2, std::max(info.width, reserve_width_),
                                            info.height)) {
    Point pin{site.x + info.width / 2, site.y + info.height / 2};
    found.push_back({std::fabs(pin.x - centre.x) + std::fabs(pin.y - centre.y), site});
  }
  std::stable_sort(found.begin(), found.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first - 1e-9; });
  return found;
}

// Another path of the same length through a gcell near the cut that has a
// site, with the piece ahead of the cut and the rest of the branch each
// keeping its number of steps. The first piece belongs to the driver's net,
// so it keeps clear of its siblings' first pieces
std::optional<std::vector<Gcell>> Planner::reroute_cut(const std::vector<Gcell>& path, size_t from, size_t cut,
                                                       const NetPaths* siblings, const std::string& master,
                                                       const std::vector<Gcell>* clear_of) const {
  const int radius = 6;
  int ahead = static_cast<int>(cut - from), behind = static_cast<int>(path.size() - 1 - cut);
  Gcell start = path[from], end = path.back(), anchor = path[cut];
  // a cut moved for clearance stays at a shortest path's length from the
  // start, so that the piece ahead of it has no detour for the router to cut
  std::vector<int> from_start;
  if (clear_of) from_start = step_map(graph_, start);
  std::vector<std::pair<int, Gcell>> ranked;
  for (int dy = -radius; dy <= radius; ++dy)
    for (int dx = -radius; dx <= radius; ++dx) {
      int distance = std::abs(dx) + std::abs(dy);
      if (distance == 0 || distance % 2 || distance > radius) continue;
      Gcell cell{anchor.column + dx, anchor.row + dy};
      if (!graph_.is_free(cell) || manhattan(cell, start) > ahead || manhattan(cell, end) > behind) continue;
      if (clear_of) {
        if (from_start[cell.row * graph_.columns() + cell.column] != ahead) continue;
        bool clear = true;
        for (const Gcell& other : *clear_of)
          if (chebyshev(cell, other) < load_clearance) clear = false;
        if (!clear) continue;
      }
      ranked.push_back({distance, cell});
    }
  std::stable_sort(ranked.begin(), ranked.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });

  // the way in to a cut moved for clearance keeps as far from the other
  // pieces' ends
  std::optional<ChannelGraph> clear_graph;
  if (clear_of && siblings) {
    std::vector<char> near(static_cast<size_t>(graph_.columns()) * graph_.rows(), 0);
    for (const std::vector<Gcell>& branch : siblings->branches)
      for (int dy = 1 - load_clearance; dy < load_clearance; ++dy)
        for (int dx = 1 - load_clearance; dx < load_clearance; ++dx) {
          int column = branch.back().column + dx, row = branch.back().row + dy;
          if (column >= 0 && row >= 0 && column < graph_.columns() && row < graph_.rows())
            near[static_cast<size_t>(row) * graph_.columns() + column] = 1;
        }
    ChannelGraph marked = graph_;
    marked.set_penalty(near);
    clear_graph = marked.without_penalized();
  }

  for (const auto& [distance, cell] : ranked) {
    if (!has_site(master, cell)) continue;
    std::optional<std::vector<Gcell>> way_in;
    if (siblings && !siblings->branches.empty()) {
      auto routed = route_from_tree(clear_graph ? *clear_graph : graph_, *siblings, path.front(), cell);
      if (!routed) continue;
      NetPaths with = *siblings;
      with.branches.push_back(*routed);
      size_t own = with.branches.size() - 1;
      std::vector<Gcell> keep_out;
      std::set<std::pair<int, int>> mine;
      for (const Gcell& each : *routed) mine.insert({each.column, each.row});
      for (size_t b = 0; b < own; ++b)
        for (const Gcell& each : with.branches[b])
          if (!mine.count({each.column, each.row})) keep_out.push_back(each);
      if (clear_of && static_cast<int>(routed->size()) - 1 != ahead) continue;
      way_in = lengthen(clear_graph ? *clear_graph : graph_, *routed, ahead, split_indices(with)[own], keep_out);
    } else {
      auto routed = graph_.route(start, cell);
      if (routed) way_in = lengthen(graph_, *routed, ahead, 0, {});
    }
    if (!way_in) continue;
    auto routed = graph_.route(cell, end);
    if (!routed) continue;
    auto way_out = lengthen(graph_, *routed, behind, 0, {});
    if (!way_out) continue;

    std::vector<Gcell> result;
    if (siblings && !siblings->branches.empty()) {
      result = *way_in;
    } else {
      result.assign(path.begin(), path.begin() + from);
      result.insert(result.end(), way_in->begin(), way_in->end());
    }
    result.insert(result.end(), way_out->begin() + 1, way_out->end());
    if (result.size() != path.size()) continue;
    return result;
  }
  return std::nullopt;
}

// Moves every load of a clock's tree and repeater levels within its gcell,
// from the root down, so that the branches of each level come to the same
// length along their planned wires; then brings every length up to date
void Planner::settle(const std::string& clock_name, size_t first_branch, int final_level) {
  // how much the wires that a node drives would double back over their own
  // runs if its pin sat on a site
  std::map<std::string, std::vector<std::pair<size_t, std::vector<int>>>> driven;
  for (size_t j = first_branch; j < result_.branches.size(); ++j)
    if (result_.branches[j].clock == clock_name && !paths_[j].empty())
      driven[result_.branches[j].driver].push_back({j, leaving(j)});
  auto doubling = [&](const PlanNode& node, Point site) {
    PlanNode moved = node;
    moved.position = site;
    Point pin = terminal(moved, true);
    double total = 0;
    for (const auto& [j, runs] : driven[node.name]) {
      std::vector<Point> points = wire_points(graph_, pin, to_pins_[j], paths_[j], runs);
      std::vector<std::pair<Point, Point>> pieces;
      double straight = 0;
      for (size_t k = 1; k < points.size(); ++k) {
        pieces.push_back({points[k - 1], points[k]});
        straight += std::fabs(points[k].x - points[k - 1].x) + std::fabs(points[k].y - points[k - 1].y);
      }
      double along = length_along(pieces, pin, to_pins_[j]);
      if (along >= 0) total += straight - along;
    }
    return total;
  };

  // the top node nearest its gcell's centre, and back in that gcell when a
  // narrower master moved its pin out
  for (size_t i = first_branch; i < result_.branches.size(); ++i) {
    const PlanBranch& branch = result_.branches[i];
    if (branch.clock != clock_name || branch.level != 1 || paths_[i].empty()) continue;
    PlanNode& top = result_.nodes[node_index_.at(branch.driver)];
    const CellInfo& info = cell_info(top.cell);
    sites_.release(top.position, reserve_width_, info.height);
    double least = std::numeric_limits<double>::infinity();
    for (const auto& [each, site] : stub_sites(top.cell, paths_[i].front())) {
      double doubled = doubling(top, site);
      if (doubled < least - 1e-6) least = doubled, top.position = site;
    }
    top.orientation = sites_.orientation(top.position.y);
    sites_.occupy(top.position, reserve_width_, info.height);
    break;
  }

  for (int level = 1; level < final_level; ++level) {
    std::vector<size_t> pieces;
    for (size_t i = first_branch; i < result_.branches.size(); ++i)
      if (result_.branches[i].clock == clock_name && result_.branches[i].level == level &&
          node_index_.count(result_.branches[i].load) && !paths_[i].empty())
        pieces.push_back(i);
    if (pieces.empty()) continue;

    // the length each branch would take with its load on each free site
    std::map<size_t, std::vector<int>> runs;
    for (size_t i : pieces) runs[i] = leaving(i);
    auto length_with = [&](size_t i, const PlanNode& load, Point site) {
      PlanNode moved = load;
      moved.position = site;
      return wire_length(driver_pin(result_.branches[i].driver), terminal(moved, false), paths_[i], runs[i]);
    };
    std::vector<std::vector<std::pair<double, Point>>> choices;
    for (size_t i : pieces) {
      const PlanNode& load = result_.nodes[node_index_.at(result_.branches[i].load)];
      const CellInfo& info = cell_info(load.cell);
      sites_.release(load.position, reserve_width_, info.height);
      std::vector<Point> sites;
      if (graph_.gcell_at(pin_of(load)) == paths_[i].back()) sites.push_back(load.position);
      for (const auto& each : stub_sites(load.cell, paths_[i].back())) sites.push_back(each.second);
      // and the sites that put the input pin itself in the gcell
      double offset = info.input_pin.x >= 0 ? info.input_pin.x : info.width / 2;
      for (const Point& site :
           sites_.sites_for(gcell_box(paths_[i].back()), offset, std::max(info.width, reserve_width_), info.height))
        sites.push_back(site);
      sites_.occupy(load.position, reserve_width_, info.height);

      // Only the sites whose stub doubles back least over the runs of the
      // load's own branches are kept, because a stub that doubles back
      // shortens those branches by more than their loads can make up
      std::vector<double> doubled;
      double least = std::numeric_limits<double>::infinity();
      for (const Point& site : sites) {
        doubled.push_back(doubling(load, site));
        least = std::min(least, doubled.back());
      }
      std::vector<Point> clear;
      for (size_t q = 0; q < sites.size(); ++q)
        if (doubled[q] < least + 1e-6) clear.push_back(sites[q]);
      sites = clear;
      if (sites.empty()) sites.push_back(load.position);
      std::vector<std::pair<double, Point>> lengths;
      for (const Point& site : sites) lengths.push_back({length_with(i, load, site), site});
      std::stable_sort(lengths.begin(), lengths.end(),
                       [](const auto& x, const auto& y) { return x.first < y.first - 1e-9; });
      choices.push_back(lengths);
    }

    // the least length that every branch meets best
    std::vector<double> candidates;
    for (const auto& lengths : choices)
      for (const auto& each : lengths) candidates.push_back(std::round(each.first * 1e4) / 1e4);
    std::sort(candidates.begin(), candidates.end());
    candidates.erase(std::unique(candidates.begin(), candidates.end()), candidates.end());
    auto nearest = [](const std::vector<std::pair<double, Point>>& lengths, double want) {
      auto at = std::lower_bound(lengths.begin(), lengths.end(), want,
                                 [](const auto& each, double value) { return each.first < value; });
      double best = std::numeric_limits<double>::infinity();
      if (at != lengths.end()) best = at->first - want;
      if (at != lengths.begin()) best = std::min(best, want - (at - 1)->first);
      return best;
    };
    double level_length = candidates.front(), best_error = std::numeric_limits<double>::infinity();
    for (double length : candidates) {
      double worst = 0;
      for (size_t k = 0; k < pieces.size() && worst < best_error - 5e-4; ++k)
        worst = std::max(worst, nearest(choices[k], length));
      if (worst < best_error - 5e-4) best_error = worst, level_length = length;
    }

    // Among the sites that meet the level's length, every load takes the
    // stub that most of them can take, so that the branches they drive start
    // alike and the next level has the same stubs to match
    std::vector<std::vector<std::pair<double, Point>>> fitting(pieces.size());
    std::map<double, int> takers;
    for (size_t k = 0; k < pieces.size(); ++k) {
      size_t i = pieces[k];
      double error = nearest(choices[k], level_length);
      std::set<double> stubs;
      for (const auto& [each, site] : choices[k]) {
        if (std::fabs(std::fabs(each - level_length) - error) > 1e-4) continue;
        PlanNode moved = result_.nodes[node_index_.at(result_.branches[i].load)];
        moved.position = site;
        double own = std::round(stub(terminal(moved, false), paths_[i].back()) * 1e4) / 1e4;
        fitting[k].push_back({own, site});
        stubs.insert(own);
      }
      for (double each : stubs) ++takers[each];
    }
    double common = 0;
    int most = -1;
    for (const auto& [each, count] : takers)
      if (count > most) most = count, common = each;

    for (size_t k = 0; k < pieces.size(); ++k) {
      size_t i = pieces[k];
      PlanNode& load = result_.nodes[node_index_.at(result_.branches[i].load)];
      const CellInfo& info = cell_info(load.cell);
      sites_.release(load.position, reserve_width_, info.height);
      Point chosen = load.position;
      double chosen_error = std::numeric_limits<double>::infinity();
      for (const auto& [own, site] : fitting[k]) {
        if (!sites_.legal(site, reserve_width_, info.height)) continue;
        double error = std::fabs(own - common);
        if (error < chosen_error - 1e-6) chosen_error = error, chosen = site;
      }
      sites_.occupy(chosen, reserve_width_, info.height);
      load.position = chosen;
      load.orientation = sites_.orientation(chosen.y);
    }
  }
  refresh_lengths(first_branch);
}

// Headings of the first steps of every branch of a net at the driver of branch i
std::vector<int> Planner::leaving(size_t i) const {
  std::vector<int> headings;
  const PlanBranch& branch = result_.branches[i];
  if (paths_[i].empty()) return headings;
  for (size_t other = 0; other < result_.branches.size(); ++other) {
    const PlanBranch& each = result_.branches[other];
    if (each.net != branch.net || each.driver != branch.driver || paths_[other].size() < 2) continue;
    if (!(paths_[other].front() == paths_[i].front())) continue;
    headings.push_back(heading(paths_[other][0], paths_[other][1]));
  }
  return headings;
}

double Planner::wire_length(Point from, Point to, const std::vector<Gcell>& path, const std::vector<int>& leaving) const {
  std::vector<Point> points = wire_points(graph_, from, to, path, leaving);
  std::vector<std::pair<Point, Point>> pieces;
  for (size_t k = 1; k < points.size(); ++k) pieces.push_back({points[k - 1], points[k]});
  double length = length_along(pieces, from, to);
  return length < 0 ? planned(from, to, path) : length;
}

// Lengths of every branch with a path from index `first` on, along the
// wires that write_segments will give them
void Planner::refresh_lengths(size_t first) {
  for (size_t i = first; i < result_.branches.size(); ++i) {
    PlanBranch& branch = result_.branches[i];
    if (paths_[i].empty()) continue;
    if (branch.driver != "-") from_pins_[i] = driver_pin(branch.driver);
    if (node_index_.count(branch.load)) to_pins_[i] = load_pin(branch.load);
    branch.length = wire_length(from_pins_[i], to_pins_[i], paths_[i], leaving(i));
  }
}

void Planner::add_node(const std::string& clock, const std::string& node_name, int level, const std::string& master,
                       Point lower_left, const std::string& parent) {
  PlanNode node{clock, node_name, level, master, lower_left, sites_.orientation(lower_left.y), parent};
  node_index_[node_name] = result_.nodes.size();
  result_.nodes.push_back(node);
}

double Planner::stub(Point pin, Gcell gcell) const {
  Point centre = graph_.centre(gcell);
  return std::fabs(pin.x - centre.x) + std::fabs(pin.y - centre.y);
}

double Planner::planned(Point from, Point to, const std::vector<Gcell>& path) const {
  if (path.empty()) return std::fabs(from.x - to.x) + std::fabs(from.y - to.y);
  return graph_.length(path) + stub(from, path.front()) + stub(to, path.back());
}

void Planner::add_branch(const std::string& clock, int level, const std::string& net, const std::string& driver,
                         const std::string& load, Point from, Point to, const std::vector<Gcell>& path) {
  result_.branches.push_back({clock, level, net, driver, load, planned(from, to, path)});
  paths_.push_back(path);
  from_pins_.push_back(from);
  to_pins_.push_back(to);
}

void Planner::unbalanced(const std::string& clock, const std::string& port, const std::string& reason,
                         const std::string& detail) {
  result_.unbalanced.push_back({clock, port, reason, detail});
  say("unbalanced " + port + " " + reason + ": " + detail);
}

std::optional<Gcell> Planner::nearest_free(Gcell start) const {
  for (int radius = 0; radius < std::max(graph_.columns(), graph_.rows()); ++radius)
    for (int dx = -radius; dx <= radius; ++dx)
      for (int dy = -radius; dy <= radius; ++dy) {
        if (std::max(std::abs(dx), std::abs(dy)) != radius) continue;
        Gcell cell{start.column + dx, start.row + dy};
        if (graph_.is_free(cell)) return cell;
      }
  return std::nullopt;
}

// Gcells where the trunk's planned wires or the power straps run straight,
// bit 1 east-west and bit 2 north-south; without the final stages, which a
// plan lays after the root routes, so that a refit lays a root route as the
// plan did
const std::vector<unsigned char>& Planner::trunk_runs(bool finals) const {
  std::set<std::pair<std::string, int>> final_levels;
  if (!finals)
    for (const PlanLevel& level : result_.levels)
      if (level.kind == "final") final_levels.insert({level.clock, level.index});
  auto counted = [&](size_t i) {
    return finals || !final_levels.count({result_.branches[i].clock, result_.branches[i].level});
  };

  // rebuild only when the paths have changed
  size_t fingerprint = paths_.size() * 2 + (finals ? 1 : 0);
  for (size_t i = 0; i < paths_.size(); ++i)
    if (counted(i))
      for (const Gcell& cell : paths_[i])
        fingerprint = fingerprint * 1000003 + static_cast<size_t>(cell.column) * 7919 + cell.row;
  fingerprint = fingerprint * 1000003 + result_.segments.size();
  if (fingerprint == runs_fingerprint_ && !runs_.empty()) return runs_;
  runs_fingerprint_ = fingerprint;
  runs_ = strap_runs_;
  auto mark = [&](Gcell cell, unsigned char bit) {
    if (cell.column >= 0 && cell.row >= 0 && cell.column < graph_.columns() && cell.row < graph_.rows())
      runs_[static_cast<size_t>(cell.row) * graph_.columns() + cell.column] |= bit;
  };
  for (size_t i = 0; i < paths_.size(); ++i) {
    if (!counted(i)) continue;
    const std::vector<Gcell>& path = paths_[i];
    for (size_t k = 1; k < path.size(); ++k) {
      unsigned char bit = path[k - 1].row == path[k].row ? 1 : 2;
      mark(path[k - 1], bit);
      mark(path[k], bit);
    }
  }

  // a refit knows the wires it keeps by their segments alone
  std::set<std::string> kept, laid;
  for (size_t i = 0; i < paths_.size(); ++i)
    (paths_[i].empty() && counted(i) ? kept : laid).insert(result_.branches[i].net);
  for (const PlanSegment& segment : result_.segments) {
    if (!kept.count(segment.net) || laid.count(segment.net)) continue;
    Gcell from = graph_.gcell_at(segment.from), to = graph_.gcell_at(segment.to);
    bool horizontal = std::fabs(segment.from.y - segment.to.y) < 1e-9;
    if (horizontal && from.column == to.column) continue;
    if (!horizontal && from.row == to.row) continue;
    for (int column = std::min(from.column, to.column); column <= std::max(from.column, to.column); ++column)
      for (int row = std::min(from.row, to.row); row <= std::max(from.row, to.row); ++row)
        mark({column, row}, horizontal ? 1 : 2);
  }
  return runs_;
}

// A route that keeps a gcell clear of the trunk's other wires and of the
// power straps where it can do so within `most` steps, else the shortest.
// Routed side by side at double spacing, trunk wires of arrangement one
// coupled up to 5 fF a net, which made its ports 17 to 25 ps late at SS
// against the plan, and a reduced-chip root route on a row of M6 straps
// measured 23% over the stage table's capacitance.
// A clean route up to `over` steps longer than `most` is taken too.
std::optional<std::vector<Gcell>> Planner::clear_route(Gcell from, Gcell to, int most, bool finals, int over) const {
  auto shortest = graph_.route(from, to);
  if (!shortest) return shortest;
  auto clear = graph_.route(from, to, {}, &trunk_runs(finals));
  int limit = std::max(most, static_cast<int>(shortest->size()) - 1) + over;
  if (clear && static_cast<int>(clear->size()) - 1 <= limit) return clear;
  return shortest;
}

// Longest wire from one gcell to another that detours give, up to `most`
// steps, laid from the shortest path with a gcell's margin round the pins
int Planner::wire_room(Gcell from, Gcell to, const std::vector<Gcell>& pins, int most) const {
  auto path = graph_.route(from, to);
  if (!path) return 0;
  int shortest = static_cast<int>(path->size()) - 1;
  auto fits = [&](int k) {
    NetPaths wire;
    wire.branches.push_back(*path);
    return stretch(graph_, wire, 0, from, shortest + 2 * k, {}, pins);
  };
  int low = 0, high = std::max(0, (most - shortest) / 2);
  if (fits(high)) return shortest + 2 * high;
  while (high - low > 1) {
    int middle = (low + high) / 2;
    (fits(middle) ? low : high) = middle;
  }
  return shortest + 2 * low;
}

// Gcells under a cell of the strongest kind at a site
std::vector<Gcell> Planner::footprint_at(Point site) const {
  const CellInfo& info = cell_info(strongest_);
  Gcell low = graph_.gcell_at(site);
  Gcell high = graph_.gcell_at({site.x + info.width - 1e-3, site.y + info.height - 1e-3});
  std::vector<Gcell> cells;
  for (int column = low.column; column <= high.column; ++column)
    for (int row = low.row; row <= high.row; ++row) cells.push_back({column, row});
  return cells;
}

// Ports of one clock that can be balanced

void Planner::classify(ClockPlan& clock) {
  const Clock& source = *clock.clock;
  for (const Tap& tap : problem_.taps)
    if (tap.clock == source.name && tap.reason == "top_register")
      unbalanced(source.name, port_name(tap.instance, tap.pin), "top_register",
                 "top register left on net " + source.root_net);

  bool frozen = dont_touch_.count(source.root_net) > 0;
  auto root = nearest_free(graph_.gcell_at(source.root));
  std::vector<int> steps;
  if (root) {
    clock.root_gcell = *root;
    steps = step_map(graph_, *root);
  }
  for (size_t i = 0; i < problem_.sinks.size(); ++i) {
    const Sink& sink = problem_.sinks[i];
    if (sink.clock != source.name) continue;
    std::string port = port_name(sink.instance, sink.pin);
    if (frozen) {
      unbalanced(source.name, port, "dont_touch", "root net " + source.root_net + " is dont-touch");
      continue;
    }
    auto access = graph_.access_gcell(sink.pin_position, sink.side);
    if (!access) {
      unbalanced(source.name, port, "blocked_channel", "access gcell on side " + std::string(1, sink.side) + " is blocked");
      continue;
    }
    if (!root || steps[access->row * graph_.columns() + access->column] < 0) {
      unbalanced(source.name, port, "blocked_channel", "no channel path from the root pin");
      continue;
    }
    PortPlan plan;
    plan.sink = &sink;
    plan.name = port;
    plan.number = static_cast<int>(i);
    plan.access = *access;
    clock.ports.push_back(plan);
  }
}

// First final cell of every port, a few gcells out into the channel so that
// its wire to the port has room for detours
bool Planner::place_leaves(ClockPlan& clock) {
  std::vector<int> root_steps = step_map(graph_, clock.root_gcell);
  std::vector<Gcell> placed;
  std::vector<PortPlan> kept;
  for (PortPlan& port : clock.ports) {
    int out_x = port.sink->side == 'E' ? 1 : port.sink->side == 'W' ? -1 : 0;
    int out_y = port.sink->side == 'N' ? 1 : port.sink->side == 'S' ? -1 : 0;
    Gcell wanted{port.access.column + 3 * out_x, port.access.row + 3 * out_y};
    std::vector<int> steps = step_map(graph_, port.access);

    std::vector<std::pair<std::pair<int, int>, int>> candidates;
    int reach = 14;
    for (int dy = -reach; dy <= reach; ++dy)
      for (int dx = -reach; dx <= reach; ++dx) {
        Gcell cell{port.access.column + dx, port.access.row + dy};
        if (!graph_.is_free(cell) || (cell.column + cell.row) % 2 != 0) continue;
        int index = cell.row * graph_.columns() + cell.column;
        if (steps[index] < 3 || steps[index] > reach || root_steps[index] < 0) continue;
        candidates.push_back({{manhattan(cell, wanted), steps[index]}, index});
      }
    std::sort(candidates.begin(), candidates.end());

    bool done = false;
    std::string leaf = name(clock.clock->name, "leaf" + std::to_string(port.number));
    for (const auto& candidate : candidates) {
      Gcell cell{candidate.second % graph_.columns(), candidate.second / graph_.columns()};
      bool crowded = false;
      for (const Gcell& other : placed)
        if (chebyshev(cell, other) < 3) crowded = true;
      if (crowded) continue;
      auto site = place(strongest_, cell);
      if (!site) continue;
      add_node(clock.clock->name, leaf, 0, strongest_, *site, "-");
      port.leaf = leaf;
      port.leaf_gcell = graph_.gcell_at(pin_of(leaf));
      port.min_steps = steps[port.leaf_gcell.row * graph_.columns() + port.leaf_gcell.column];
      placed.push_back(port.leaf_gcell);
      place_tail(port);
      place_middle(port);
      done = true;
      break;
    }
    if (!done) {
      unbalanced(clock.clock->name, port.name, "no_site", "no legal site for the final stage near the port");
      continue;
    }
    kept.push_back(port);
  }
  clock.ports = kept;
  return !clock.ports.empty();
}

// Largest fan-out whose stage meets the slew limit at the estimated level
// length with the strongest cell. The level length is estimated as the
// spacing of the ports over their bounding box; when no fan-out reaches it,
// the tree is binary and repeaters carry the length
int Planner::max_fanout(const ClockPlan& clock) const {
  double x0 = infinity, y0 = infinity, x1 = -infinity, y1 = -infinity;
  for (const PortPlan& port : clock.ports) {
    Point at = graph_.centre(port.leaf_gcell);
    x0 = std::min(x0, at.x), y0 = std::min(y0, at.y), x1 = std::max(x1, at.x), y1 = std::max(y1, at.y);
  }
  double length = std::sqrt(std::max(pitch_ * pitch_, (x1 - x0) * (y1 - y0)) / clock.ports.size());

  std::vector<int> fanouts = models_.front().fanouts(strongest_);
  std::sort(fanouts.rbegin(), fanouts.rend());
  for (int fanout : fanouts) {
    if (fanout < 2) continue;
    bool fits = true;
    for (size_t corner = 0; corner < corners_ && fits; ++corner) {
      const StageGrid* grid = models_[corner].grid(strongest_, fanout);
      if (!grid || length > grid->lengths.back()) {
        fits = false;
        break;
      }
      double slew = std::min(options_.slew_limit, grid->slews.back());
      auto found = grid->lookup(std::max(length, grid->lengths.front()),
                                std::max(timer_.input_capacitance(strongest_, corner), grid->loads.front()), slew);
      if (!found || found->second > options_.slew_limit) fits = false;
    }
    if (fits) return fanout;
  }
  for (int fanout : fanouts)
    if (fanout == 2) return 2;
  return 0;
}

// Longest piece a driver can take with its output slew within the bound at
// every corner, driven at the slew limit
double Planner::reach(const std::string& cell, int fanout, const std::string& load_master, double slew_bound) const {
  double longest = infinity;
  for (size_t corner = 0; corner < corners_; ++corner) {
    const StageGrid* grid = models_[corner].grid(cell, fanout);
    if (!grid) return 0;
    double slew = std::min(options_.slew_limit, grid->slews.back());
    double load = timer_.input_capacitance(load_master, corner);
    auto fits = [&](double length) {
      auto found = grid->lookup(std::max(length, grid->lengths.front()), std::max(load, grid->loads.front()), slew);
      return found && found->second <= slew_bound;
    };
    if (!fits(0)) return 0;
    double low = 0, high = grid->lengths.back();
    if (fits(high)) {
      longest = std::min(longest, high);
      continue;
    }
    for (int k = 0; k < 30; ++k) {
      double middle = 0.5 * (low + high);
      (fits(middle) ? low : high) = middle;
    }
    longest = std::min(longest, low);
  }
  return longest;
}

// Cell and repeaters of a level: the least cell area per driver that keeps
// every stage's output slew within the bound, the slew limit by default. The
// first piece, driven at the level's fan-out, may be shorter than the pieces
// behind the repeaters, which share the rest of the branch equally
LevelDesign Planner::level_cell(int fanout, double length, const std::string& load_master, double slew_bound,
                                bool fewest) const {
  if (slew_bound <= 0) slew_bound = options_.slew_limit;
  LevelDesign best;
  double best_area = infinity;
  for (const std::string& cell : cells_) {
    // a gcell off each reach for the stubs to the pins, which the cuts
    // leave out of the branch's steps
    double alone = reach(cell, fanout, load_master, slew_bound) - pitch_;
    double first = reach(cell, fanout, cell, slew_bound) - pitch_;
    double middle = reach(cell, 1, cell, slew_bound) - pitch_;
    double last = reach(cell, 1, load_master, slew_bound) - pitch_;
    int count = -1;
    std::vector<double> fractions;
    if (length <= alone) {
      count = 0;
    } else if (first > 0 && middle > 0 && last > 0) {
      for (int trial = 1; trial <= max_repeaters && count < 0; ++trial) {
        double head = std::min(first, length / (trial + 1));
        double piece = (length - head) / trial;
        if (piece <= middle && piece <= last) {
          count = trial;
          fractions.clear();
          for (int j = 0; j < trial; ++j) fractions.push_back((head + j * piece) / length);
        }
      }
    }
    if (count < 0) continue;
    double area = (1 + fanout * count) * cell_info(cell).area;
    if (fewest && best.repeaters >= 0 && count != best.repeaters) {
      if (count < best.repeaters) best_area = infinity;
      else continue;
    }
    if (area < best_area - 1e-9) {
      best_area = area;
      best = {cell, count, fractions, true, first, std::min(middle, last)};
    }
  }
  if (best.repeaters < 0) {
    best.cell = strongest_;
    best.repeaters = max_repeaters;
    for (int j = 1; j <= max_repeaters; ++j) best.fractions.push_back(double(j) / (max_repeaters + 1));
    best.fits = false;
  }
  return best;
}

// Tree levels

bool Planner::build_tree(ClockPlan& clock) {
  const std::string& clock_name = clock.clock->name;
  int count = static_cast<int>(clock.ports.size());
  if (count == 1) {
    clock.top = clock.ports.front().leaf;
    clock.final_level = 1;
    node(clock.top)->level = 1;
    return true;
  }

  int fanout_limit = max_fanout(clock);
  if (fanout_limit < 2) {
    throw std::runtime_error("no fan-out of " + strongest_ + " meets the slew limit of " +
                             fixed(options_.slew_limit) + " ps for clock " + clock_name);
  }
  LevelPlan levels = plan_levels(count, fanout_limit);
  int depth = static_cast<int>(levels.fanouts.size());
  std::ostringstream shape;
  for (int i = 0; i < depth; ++i) shape << (i ? "x" : "") << levels.fanouts[i];
  say(clock_name + ": " + std::to_string(count) + " ports, largest fan-out " + std::to_string(fanout_limit) +
      ", levels " + shape.str() + ", " + std::to_string(levels.pseudo_sinks) + " pseudo-sinks");

  // leaves, then pseudo-sinks standing in for the most isolated leaves
  struct Entry {
    std::string node;  // empty for a pseudo-sink
    Gcell gcell;
  };
  std::vector<Entry> current;
  for (const PortPlan& port : clock.ports) current.push_back({port.leaf, port.leaf_gcell});
  std::vector<std::pair<int, int>> isolation;
  for (int i = 0; i < count; ++i) {
    int nearest = 1 << 30;
    for (int j = 0; j < count; ++j)
      if (i != j) nearest = std::min(nearest, manhattan(current[i].gcell, current[j].gcell));
    isolation.push_back({-nearest, i});
  }
  std::sort(isolation.begin(), isolation.end());
  for (int i = 0; i < levels.pseudo_sinks; ++i) current.push_back({"", current[isolation[i % count].second].gcell});

  // cluster and embed from the leaves up
  std::map<int, std::vector<std::string>> level_nodes;
  std::map<std::string, std::vector<Entry>> children;
  std::map<std::string, Gcell> gcell_of;
  std::unordered_map<int, std::vector<int>> maps;
  auto steps_from = [&](Gcell cell) -> const std::vector<int>& {
    int key = cell.row * graph_.columns() + cell.column;
    auto found = maps.find(key);
    if (found == maps.end()) found = maps.emplace(key, step_map(graph_, cell)).first;
    return found->second;
  };
  for (int level = depth; level >= 1; --level) {
    int size = levels.fanouts[level - 1];
    std::vector<Point> points;
    for (const Entry& entry : current) points.push_back(graph_.centre(entry.gcell));
    auto distance = [&](int a, int b) {
      int steps = steps_from(current[a].gcell)[current[b].gcell.row * graph_.columns() + current[b].gcell.column];
      return steps < 0 ? 1e9 : steps * pitch_;
    };
    auto clusters = cluster_nodes(points, size, distance);

    std::vector<Entry> next;
    std::vector<Gcell> placed;
    for (size_t k = 0; k < clusters.size(); ++k) {
      std::vector<Gcell> anchors;
      for (int member : clusters[k])
        if (!current[member].node.empty()) anchors.push_back(current[member].gcell);
      if (anchors.empty())
        for (int member : clusters[k]) anchors.push_back(current[member].gcell);
      std::vector<const std::vector<int>*> anchor_maps;
      for (const Gcell& anchor : anchors) anchor_maps.push_back(&steps_from(anchor));

      // rank gcells by their longest path to the children
      std::vector<std::tuple<int, int, int>> ranked;
      int cells = graph_.columns() * graph_.rows();
      for (int index = 0; index < cells; ++index) {
        Gcell cell{index % graph_.columns(), index / graph_.columns()};
        if ((cell.column + cell.row) % 2 != 0 || !graph_.is_free(cell)) continue;
        int longest = 0, total = 0;
        bool usable = true;
        for (size_t a = 0; a < anchors.size() && usable; ++a) {
          int steps = (*anchor_maps[a])[index];
          if (steps < 0 || chebyshev(cell, anchors[a]) < 3) usable = false;
          longest = std::max(longest, steps);
          total += steps;
        }
        for (const Gcell& other : placed)
          if (chebyshev(cell, other) < 3) usable = false;
        if (usable) ranked.push_back({longest, total, index});
      }
      std::sort(ranked.begin(), ranked.end());

      std::string node_name = name(clock_name, "l" + std::to_string(level) + "_" + std::to_string(k));
      bool done = false;
      for (size_t r = 0; r < ranked.size() && r < 400; ++r) {
        Gcell cell{std::get<2>(ranked[r]) % graph_.columns(), std::get<2>(ranked[r]) / graph_.columns()};
        auto site = place(strongest_, cell);
        if (!site) continue;
        add_node(clock_name, node_name, level, strongest_, *site, "-");
        Gcell actual = graph_.gcell_at(pin_of(node_name));
        gcell_of[node_name] = actual;
        placed.push_back(actual);
        done = true;
        break;
      }
      if (!done) {
        failure_reason_ = "no_site";
        faults_.push_back(clock_name + ": no legal site for a node of tree level " + std::to_string(level));
        return false;
      }
      for (int member : clusters[k]) children[node_name].push_back(current[member]);
      level_nodes[level].push_back(node_name);
      next.push_back({node_name, gcell_of[node_name]});
    }
    current = next;
  }
  clock.top = current.front().node;
  for (const PortPlan& port : clock.ports) gcell_of[port.leaf] = port.leaf_gcell;

  // route every level with its branches matched in length
  struct Wire {
    std::string driver, load;
    std::vector<Gcell> path;
  };
  std::map<int, std::vector<Wire>> wires;
  std::map<int, int> level_steps;
  int dummy_count = 0;
  std::set<std::string> dummies;
  double shortest = models_.front().min_length(strongest_, 1);
  for (int level = 1; level <= depth; ++level) {
    std::map<std::string, NetPaths> nets;
    std::map<std::string, std::vector<std::string>> loads;
    int steps = 2 * static_cast<int>(std::ceil(std::max(shortest, min_level_length) / pitch_ / 2 - 1e-9));
    for (const std::string& driver : level_nodes[level]) {
      Gcell from = gcell_of[driver];
      std::vector<const Entry*> real;
      for (const Entry& entry : children[driver])
        if (!entry.node.empty()) real.push_back(&entry);
      std::stable_sort(real.begin(), real.end(), [&](const Entry* a, const Entry* b) {
        return manhattan(a->gcell, from) > manhattan(b->gcell, from);
      });
      NetPaths& net = nets[driver];
      for (size_t r = 0; r < real.size(); ++r) {
        const Entry* entry = real[r];
        TreeRouteOptions route_options;
        for (size_t later = r + 1; later < real.size(); ++later) route_options.avoid.push_back(real[later]->gcell);
        auto path = route_from_tree(graph_, net, from, entry->gcell, route_options);
        if (!path) {
          path = graph_.route(from, entry->gcell);
          faults_.push_back(driver + ": branch to " + entry->node + " breaks the separation rule");
        }
        if (!path) {
          failure_reason_ = "blocked_channel";
          faults_.push_back(driver + ": no path to " + entry->node);
          return false;
        }
        net.branches.push_back(*path);
        loads[driver].push_back(entry->node);
        steps = std::max(steps, static_cast<int>(path->size()) - 1);
      }
    }
    if (steps % 2) ++steps;

    // Move the load of a short branch to a gcell at exactly the level's
    // length where one is free, and leave detours to the rest. The detailed
    // router routes as it sees fit and cut a detour 8 gcells deep on the
    // reduced chip, but it cannot shorten a branch that is already a
    // shortest path. A shortfall past the limit stays a detour, because a
    // leaf moved far beyond its port lengthens its final stage as much.
    for (const std::string& driver : level_nodes[level]) {
      Gcell from = gcell_of[driver];
      const std::vector<int>& from_steps = steps_from(from);
      NetPaths& net = nets[driver];
      for (size_t b = 0; b < net.branches.size(); ++b) {
        int shortfall = steps - (static_cast<int>(net.branches[b].size()) - 1);
        if (shortfall <= 0 || shortfall > max_siting_steps) continue;
        const std::string load = loads[driver][b];
        PortPlan* port = nullptr;
        for (PortPlan& each : clock.ports)
          if (each.leaf == load) port = &each;
        std::vector<Gcell> anchors;
        if (port) {
          anchors.push_back(port->access);
        } else {
          for (const Entry& entry : children[load])
            if (!entry.node.empty()) anchors.push_back(gcell_of[entry.node]);
        }
        if (anchors.empty()) continue;
        std::vector<const std::vector<int>*> anchor_maps;
        for (const Gcell& anchor : anchors) anchor_maps.push_back(&steps_from(anchor));
        std::vector<Gcell> others;
        for (const auto& [other, cell] : gcell_of)
          if (other != load) others.push_back(cell);
        for (const PortPlan& each : clock.ports) {
          if (&each == port) continue;
          if (each.tail_gcell) others.push_back(*each.tail_gcell);
          if (each.middle_gcell) others.push_back(*each.middle_gcell);
        }

        // rank the gcells at the level's length by the load's own longest path on
        std::vector<std::tuple<int, int, int>> ranked;
        int cells = graph_.columns() * graph_.rows();
        for (int index = 0; index < cells; ++index) {
          if (from_steps[index] != steps) continue;
          Gcell cell{index % graph_.columns(), index / graph_.columns()};
          if (!graph_.is_free(cell)) continue;
          int longest = 0;
          bool usable = true;
          for (const auto* map : anchor_maps) {
            int on = (*map)[index];
            if (on < 0 || (port && on < 3)) usable = false;
            longest = std::max(longest, on);
          }
          for (const Gcell& other : others)
            if (chebyshev(cell, other) < 3) usable = false;
          if (usable) ranked.push_back({longest, manhattan(cell, gcell_of[load]), index});
        }
        std::sort(ranked.begin(), ranked.end());

        NetPaths rest;
        TreeRouteOptions options;
        for (size_t other = 0; other < net.branches.size(); ++other)
          if (other != b) {
            rest.branches.push_back(net.branches[other]);
            options.avoid.push_back(gcell_of[loads[driver][other]]);
          }
        double height = cell_info(strongest_).height;
        // keep to gcells with sites where a way exists, so that the
        // repeaters find their sites at the common cuts
        for (size_t r = 0; r < 2 * std::min<size_t>(ranked.size(), 100); ++r) {
          bool anywhere = r >= std::min<size_t>(ranked.size(), 100);
          size_t at = anywhere ? r - std::min<size_t>(ranked.size(), 100) : r;
          Gcell cell{std::get<2>(ranked[at]) % graph_.columns(), std::get<2>(ranked[at]) / graph_.columns()};
          auto path = route_from_tree(anywhere ? graph_ : site_graph_, rest, from, cell, options);
          if (!path || static_cast<int>(path->size()) - 1 != steps) continue;
          PlanNode* moved = node(load);
          Point old_position = moved->position;
          sites_.release(old_position, reserve_width_, height);
          if (port) release_tail(*port);
          auto site = place(strongest_, cell);
          if (site && !(graph_.gcell_at({site->x + cell_info(moved->cell).width / 2, site->y + height / 2}) == cell)) {
            sites_.release(*site, reserve_width_, height);
            site.reset();
          }
          if (!site) {
            sites_.occupy(old_position, reserve_width_, height);
            if (port) {
              place_tail(*port);
              place_middle(*port);
            }
            continue;
          }
          moved->position = *site;
          Gcell actual = graph_.gcell_at(pin_of(load));
          gcell_of[load] = actual;
          for (Entry& entry : children[driver])
            if (entry.node == load) entry.gcell = actual;
          if (port) {
            port->leaf_gcell = actual;
            port->min_steps = steps_from(actual)[port->access.row * graph_.columns() + port->access.column];
            place_tail(*port);
            place_middle(*port);
          }
          net.branches[b] = *path;
          say(load + ": sited at the level length of " + std::to_string(steps) + " steps from " + driver);
          break;
        }
      }
    }

    // match the real branches of every net, then give each pseudo-sink a
    // branch of the level's length to wherever it reaches
    RunMap level_runs = trunk_runs(true);
    for (int earlier = 1; earlier < level; ++earlier)
      for (const Wire& wire : wires[earlier])
        for (size_t k = 1; k < wire.path.size(); ++k) {
          unsigned char bit = wire.path[k - 1].row == wire.path[k].row ? 1 : 2;
          for (const Gcell& cell : {wire.path[k - 1], wire.path[k]})
            level_runs[static_cast<size_t>(cell.row) * graph_.columns() + cell.column] |= bit;
        }
    // The level is matched with and without the charge, and the one whose
    // branches differ least in charged steps is kept, then the one with
    // fewer: moving one sibling off a strap and not another makes them
    // differ where they coupled alike
    std::map<std::string, NetPaths> charged_nets, plain_nets;
    std::map<std::string, std::vector<size_t>> charged_failed, plain_failed;
    for (const RunMap* runs : {static_cast<const RunMap*>(&level_runs), static_cast<const RunMap*>(nullptr)})
      for (const std::string& driver : level_nodes[level]) {
        Gcell from = gcell_of[driver];
        std::vector<Gcell> targets;
        for (const std::string& load : loads[driver]) targets.push_back(gcell_of[load]);
        // Routes keep to gcells with sites where they can, so that the
        // repeaters land on their branch at the same fractions everywhere
        auto [matched, failed] = route_matched(site_graph_, from, targets, steps, runs);
        if (matched.branches.size() != targets.size() || !failed.empty()) {
          auto [anywhere, missed] = route_matched(graph_, from, targets, steps, runs);
          if (anywhere.branches.size() == targets.size() &&
              (matched.branches.size() != targets.size() || missed.size() < failed.size())) {
            matched = anywhere, failed = missed;
            if (!runs) say(driver + ": routed through gcells without sites");
          }
        }
        (runs ? charged_nets : plain_nets)[driver] = matched;
        (runs ? charged_failed : plain_failed)[driver] = failed;
      }
    auto level_charge = [&](const std::map<std::string, NetPaths>& routed, std::map<std::string, std::vector<size_t>>& missed) {
      int low = 1 << 30, high = 0, sum = 0;
      size_t unmatched = 0;
      for (const auto& [driver, net] : routed) {
        unmatched += missed[driver].size() + (net.branches.size() != loads[driver].size() ? loads[driver].size() : 0);
        for (const auto& branch : net.branches) {
          int each = charged_steps(graph_, &level_runs, branch);
          low = std::min(low, each), high = std::max(high, each), sum += each;
        }
      }
      return std::make_tuple(unmatched, std::max(0, high - low), sum);
    };
    bool charged = level_charge(charged_nets, charged_failed) < level_charge(plain_nets, plain_failed);
    if (charged) say(clock_name + ": tree level " + std::to_string(level) + " routed clear of other wires");
    for (const std::string& driver : level_nodes[level]) {
      NetPaths& matched = (charged ? charged_nets : plain_nets)[driver];
      const std::vector<size_t>& failed = (charged ? charged_failed : plain_failed)[driver];
      if (matched.branches.size() != loads[driver].size()) {
        failure_reason_ = "blocked_channel";
        faults_.push_back(driver + ": no path to every child under the separation rule");
        return false;
      }
      for (size_t k : failed)
        faults_.push_back(driver + ": branch to " + loads[driver][k] + " stays at " +
                          std::to_string(matched.branches[k].size() - 1) + " of " + std::to_string(steps) + " steps");
      nets[driver] = matched;
    }
    for (const std::string& driver : level_nodes[level]) {
      Gcell from = gcell_of[driver];
      NetPaths& net = nets[driver];
      for (const Entry& entry : children[driver]) {
        if (!entry.node.empty()) continue;
        // A pseudo-sink goes first where a way leaving the tree at the
        // driver reaches, so that its branch parts from its siblings there
        // and its first repeater cannot stand beside one of theirs
        TreeRouteOptions at_driver;
        at_driver.start = from;
        auto rank = [&](const std::vector<int>& reach) {
          std::vector<std::pair<int, int>> ranked;
          for (size_t index = 0; index < reach.size(); ++index)
            if (reach[index] > 2 && reach[index] <= steps && (steps - reach[index]) % 2 == 0)
              ranked.push_back({-reach[index], static_cast<int>(index)});
          std::sort(ranked.begin(), ranked.end());
          if (ranked.size() > 400) ranked.resize(400);
          return ranked;
        };
        std::vector<std::pair<int, int>> clear = rank(reach_from_tree(site_graph_, net, from, at_driver));
        std::vector<std::pair<int, int>> ranked = clear;
        for (const auto& entry : rank(reach_from_tree(site_graph_, net, from))) ranked.push_back(entry);
        std::string dummy = name(clock_name, "dummy" + std::to_string(dummy_count++));
        bool done = false;
        for (size_t r = 0; r < ranked.size() && !done; ++r) {
          Gcell cell{ranked[r].second % graph_.columns(), ranked[r].second / graph_.columns()};
          auto site = place(strongest_, cell);
          if (!site) continue;
          add_node(clock_name, dummy, 0, strongest_, *site, "-");
          Gcell actual = graph_.gcell_at(pin_of(dummy));
          TreeRouteOptions charged;
          charged.runs = &level_runs;
          std::optional<std::vector<Gcell>> path;
          if (r < clear.size()) {
            TreeRouteOptions apart = at_driver;
            apart.runs = &level_runs;
            path = route_from_tree(site_graph_, net, from, actual, apart);
          }
          if (!path) path = route_from_tree(site_graph_, net, from, actual, charged);
          if (!path) path = route_from_tree(graph_, net, from, actual, charged);
          if (!path) path = graph_.route(from, actual);
          if (!path) {
            failure_reason_ = "blocked_channel";
            faults_.push_back(dummy + ": no path from " + driver);
            return false;
          }
          net.branches.push_back(*path);
          loads[driver].push_back(dummy);
          dummies.insert(dummy);
          gcell_of[dummy] = actual;
          done = true;
        }
        if (!done) {
          failure_reason_ = "no_site";
          faults_.push_back(clock_name + ": no legal site for a pseudo-sink of " + driver);
          return false;
        }
      }
    }

    for (const std::string& driver : level_nodes[level]) {
      NetPaths& net = nets[driver];
      for (size_t b = 0; b < net.branches.size(); ++b) {
        if (!dummies.count(loads[driver][b])) continue;
        if (!stretch(site_graph_, net, b, gcell_of[driver], steps, {}, {}, &level_runs) &&
            !stretch(graph_, net, b, gcell_of[driver], steps, {}, {}, &level_runs))
          faults_.push_back(driver + ": branch to " + loads[driver][b] + " stays at " +
                            std::to_string(net.branches[b].size() - 1) + " of " + std::to_string(steps) + " steps");
      }
      for (size_t b = 0; b < net.branches.size(); ++b)
        wires[level].push_back({driver, loads[driver][b], net.branches[b]});
    }
    level_steps[level] = steps;
  }

  // cells and repeaters from the leaves up
  std::map<int, std::string> level_master;
  std::map<int, int> level_repeaters;
  std::map<int, std::vector<double>> level_fractions;
  std::map<int, std::pair<double, double>> level_reach;
  std::string load_master = strongest_;
  for (int level = depth; level >= 1; --level) {
    double length = 0;
    for (const Wire& wire : wires[level])
      length = std::max(length, planned(driver_pin(wire.driver), load_pin(wire.load), wire.path));
    LevelDesign design = level_cell(levels.fanouts[level - 1], length, load_master);
    if (!design.fits)
      faults_.push_back(clock_name + ": no cell meets the slew limit at tree level " + std::to_string(level));
    level_master[level] = design.cell;
    level_repeaters[level] = design.repeaters;
    level_fractions[level] = design.fractions;
    level_reach[level] = {design.head_reach, design.piece_reach};
    load_master = design.cell;
  }

  // number the plan's levels and lay out repeaters at common fractions
  std::map<int, int> first_index;
  int index = 1;
  for (int level = 1; level <= depth; ++level) {
    first_index[level] = index;
    index += 1 + level_repeaters[level];
  }
  clock.final_level = index;
  for (int level = 1; level <= depth; ++level)
    for (const std::string& driver : level_nodes[level]) {
      PlanNode* driver_node = node(driver);
      driver_node->cell = level_master[level];
      driver_node->level = first_index[level];
    }
  // Lays out one level's repeaters on its branches: 0 when every repeater
  // has a site at its cut, 1 when one needs more room, -1 when one has none
  size_t needy_wire = 0, needy_from = 0;
  auto lay_out = [&](int level, int steps, std::vector<Wire>& trial, bool final_try) -> int {
    const std::string& master = level_master[level];
    int repeaters = level_repeaters[level];

    // Whether the first cut of branch w, at gcell `pin`, keeps clear of the
    // first pieces of the other branches of its net, and they of its own
    auto apart = [&](const std::vector<Wire>& wires, size_t w, size_t cut, Gcell pin) {
      for (size_t other = 0; other < wires.size(); ++other) {
        if (other == w || wires[other].driver != wires[w].driver) continue;
        const std::vector<Gcell>& path = wires[other].path;
        size_t end = std::min(cut, path.size() - 1);
        for (size_t k = 0; k <= end; ++k)
          if (chebyshev(path[k], pin) < load_clearance) return false;
        for (size_t k = 0; k <= std::min(cut, wires[w].path.size() - 1); ++k)
          if (chebyshev(wires[w].path[k], path[end]) < load_clearance) return false;
      }
      return true;
    };

    // longest piece in steps: as planned, or as far as its cell reaches
    std::vector<int> planned_cuts;
    for (int j = 1; j <= repeaters; ++j)
      planned_cuts.push_back(static_cast<int>(std::lround(level_fractions[level][j - 1] * steps)));
    auto piece_bound = [&](int j) {
      int planned_steps = (j < repeaters ? planned_cuts[j] : steps) - (j == 0 ? 0 : planned_cuts[j - 1]);
      double reach = j == 0 ? level_reach[level].first : level_reach[level].second;
      return std::max(planned_steps, static_cast<int>(reach / pitch_) - 1);
    };

    // Shift each cut along the branches, the same for all, to gcells where
    // every branch has a site, so that few branches need a new way round.
    // The first pass also keeps one net's loads apart, and no shift makes a
    // piece longer than its cell reaches
    // Whether a pin beside the cut in x would lie beside another leg of the
    // branch, which guide joins to the pin's gcell
    auto folded = [&](const std::vector<Gcell>& path, int at, int from, int to) {
      for (int side : {-1, 1}) {
        Gcell pin{path[at].column + side, path[at].row};
        if (std::find(path.begin(), path.end(), pin) != path.end()) continue;
        for (int k = std::max(0, from); k <= std::min<int>(to, static_cast<int>(path.size()) - 1); ++k)
          if (std::abs(k - at) >= 2 && std::abs(path[k].column - pin.column) + std::abs(path[k].row - pin.row) == 1)
            return true;
      }
      return false;
    };

    std::vector<int> cuts;
    int slack = std::max(1, steps / (2 * (repeaters + 1)));
    for (int j = 1; j <= repeaters; ++j) {
      int cut = planned_cuts[j - 1];
      int chosen = cut;
      bool found = false;
      for (int pass = 0; pass < 3 && !found; ++pass)
        for (int k = 0; k <= slack && !found; ++k)
          for (int shift : {k, -k}) {
            int at = cut + shift;
            int previous = cuts.empty() ? 0 : cuts.back();
            if (found || at <= previous || at >= steps) continue;
            if (at - previous > piece_bound(j - 1) || (j < repeaters ? planned_cuts[j] : steps) - at > piece_bound(j))
              continue;
            bool every = true;
            std::set<std::pair<int, int>> taken;
            for (size_t w = 0; w < trial.size() && every; ++w) {
              const Wire& wire = trial[w];
              if (at >= static_cast<int>(wire.path.size()) || !has_site(master, wire.path[at])) every = false;
              // a shared trunk may take several repeaters, but only when no cut clear of it exists
              if (every && pass < 2 && !taken.insert({wire.path[at].column, wire.path[at].row}).second) every = false;
              if (every && pass == 0 && j == 1 && !apart(trial, w, at, wire.path[at])) every = false;
              int next = j < repeaters ? planned_cuts[j] : steps;
              if (every && pass < 2 && folded(wire.path, at, previous, next)) every = false;
            }
            if (every) chosen = at, found = true;
          }

      // Where no shift gives every branch a site, the branches without one
      // are routed another way below, so the shift keeps the others' pins
      // off their own legs at least
      for (int k = 0; k <= slack && !found; ++k)
        for (int shift : {k, -k}) {
          int at = cut + shift;
          int previous = cuts.empty() ? 0 : cuts.back();
          if (found || at <= previous || at >= steps) continue;
          if (at - previous > piece_bound(j - 1) || (j < repeaters ? planned_cuts[j] : steps) - at > piece_bound(j))
            continue;
          int next = j < repeaters ? planned_cuts[j] : steps;
          bool clear = true;
          for (const Wire& wire : trial)
            if (at < static_cast<int>(wire.path.size()) && folded(wire.path, at, previous, next)) clear = false;
          if (clear) chosen = at, found = true;
        }
      cuts.push_back(chosen);
    }

    std::map<std::string, int> branch_number;
    std::vector<Wire>& level_wires = trial;
    // first repeaters left near a sibling, judged once every branch is laid
    struct Crowded {
      size_t wire;
      std::string repeater;
      Gcell pin;
    };
    std::vector<Crowded> crowded;
    for (size_t w = 0; w < level_wires.size(); ++w) {
      Wire& wire = level_wires[w];
      int number = branch_number[wire.driver]++;
      std::string previous = wire.driver;
      size_t start = 0;
      for (int j = 0; j < repeaters; ++j) {
        size_t cut = std::min<size_t>(cuts[j], wire.path.size() - 1);
        std::string repeater = wire.driver + "_b" + std::to_string(number) + "_rep" + std::to_string(j + 1);
        std::optional<Point> site = place(master, wire.path[cut]);

        // Route the branch another way through a gcell with a site, keeping
        // every piece at its planned number of steps
        if (!site) {
          NetPaths siblings;
          if (j == 0)
            for (size_t other = 0; other < level_wires.size(); ++other)
              if (other != w && level_wires[other].driver == wire.driver) {
                const std::vector<Gcell>& path = level_wires[other].path;
                size_t end = std::min<size_t>(cuts[0], path.size() - 1);
                siblings.branches.emplace_back(path.begin(), path.begin() + end + 1);
              }
          auto detour = reroute_cut(wire.path, start, cut, j == 0 ? &siblings : nullptr, master);
          if (detour) {
            wire.path = *detour;
            site = place(master, wire.path[cut]);
          }
        }

        // Route a first repeater whose pin lies near another branch of its
        // net another way, at the same steps from the driver and clear of
        // them; keep it where it is, with a warning, when no such way exists
        auto pin_gcell = [&](Point at) {
          const CellInfo& info = cell_info(master);
          return graph_.gcell_at({at.x + info.width / 2, at.y + info.height / 2});
        };
        if (j == 0 && site && !apart(level_wires, w, cut, pin_gcell(*site))) {
          NetPaths siblings;
          std::vector<Gcell> keep;
          for (size_t other = 0; other < level_wires.size(); ++other)
            if (other != w && level_wires[other].driver == wire.driver) {
              const std::vector<Gcell>& path = level_wires[other].path;
              size_t end = std::min<size_t>(cuts[0], path.size() - 1);
              siblings.branches.emplace_back(path.begin(), path.begin() + end + 1);
              keep.insert(keep.end(), path.begin(), path.begin() + end + 1);
            }
          double height = cell_info(master).height;
          sites_.release(*site, reserve_width_, height);
          bool moved = false;

          // Fork off a sibling's first piece a few gcells before its end and
          // step straight across, so that the two loads hang off one shared
          // run by legs of equal length. The router's own tree is then the
          // planned one; two first pieces run side by side to ends a few
          // gcells apart, and the router joined one load to the other's.
          std::vector<std::vector<Gcell>> candidates;
          for (const std::vector<Gcell>& sibling : siblings.branches) {
            if (sibling.size() != cut + 1) continue;
            for (int depth = load_clearance; depth <= load_clearance + 4; ++depth) {
              if (static_cast<int>(cut) <= depth) break;
              size_t fork = cut - depth;
              int along_column = sibling[fork + 1].column - sibling[fork].column;
              int along_row = sibling[fork + 1].row - sibling[fork].row;
              for (int sign : {1, -1}) {
                std::vector<Gcell> piece(sibling.begin(), sibling.begin() + fork + 1);
                bool free = true;
                for (int step = 1; step <= depth && free; ++step) {
                  Gcell next{sibling[fork].column - sign * along_row * step, sibling[fork].row + sign * along_column * step};
                  free = graph_.is_free(next);
                  piece.push_back(next);
                }
                // only forks beside this branch's own cut, where it was going
                if (!free || !has_site(master, piece.back()) ||
                    chebyshev(piece.back(), wire.path[cut]) > 2 * load_clearance + 2)
                  continue;
                auto rest = graph_.route(piece.back(), wire.path.back());
                int behind = static_cast<int>(wire.path.size() - 1 - cut);
                if (!rest) continue;
                auto way_out = lengthen(graph_, *rest, behind, 0, {});
                if (!way_out) continue;
                piece.insert(piece.end(), way_out->begin() + 1, way_out->end());
                if (piece.size() == wire.path.size()) candidates.push_back(piece);
              }
            }
          }
          auto detour = reroute_cut(wire.path, start, cut, &siblings, master, &keep);
          if (detour) candidates.push_back(*detour);

          for (const std::vector<Gcell>& candidate : candidates) {
            Wire rerouted = wire;
            rerouted.path = candidate;
            std::vector<Wire> with = level_wires;
            with[w] = rerouted;
            NetPaths firsts;
            for (const Wire& each : with)
              if (each.driver == wire.driver)
                firsts.branches.emplace_back(each.path.begin(),
                                             each.path.begin() + std::min<size_t>(cut, each.path.size() - 1) + 1);
            if (!separation_faults(firsts).empty()) continue;
            auto other_site = place(master, rerouted.path[cut]);
            if (other_site && apart(with, w, cut, pin_gcell(*other_site))) {
              wire.path = rerouted.path;
              site = other_site;
              moved = true;
              say(repeater + ": routed another way to keep clear of its net's other branches");
              break;
            }
            if (other_site) sites_.release(*other_site, reserve_width_, height);
          }
          if (!moved) {
            sites_.occupy(*site, reserve_width_, height);
            crowded.push_back({w, repeater, pin_gcell(*site)});
          }
        }

        if (!site && !final_try) {
        needy_wire = w, needy_from = start;
        return 1;
      }

        // Off the branch, a repeater may only sit beside its own gcell and
        // clear of the rest of the branch, or the router could cut a corner
        // through its gcell
        for (int heading = 0; heading < 4 && !site; ++heading) {
          Gcell beside{wire.path[cut].column + (heading == 0) - (heading == 2),
                       wire.path[cut].row + (heading == 1) - (heading == 3)};
          bool clear = true;
          for (size_t k = 0; k < wire.path.size() && clear; ++k)
            if (k != cut && manhattan(wire.path[k], beside) <= 1) clear = false;
          if (clear) site = place(master, beside);
          if (site)
            faults_.push_back(repeater + ": placed beside its branch, its pieces differ in length");
        }

        // last, move this branch's cut alone, and say so
        for (int shift = 1; shift <= 3 && !site; ++shift)
          for (int sign : {1, -1}) {
            long at = static_cast<long>(cut) + sign * shift;
            if (site || at <= static_cast<long>(start) || at >= static_cast<long>(wire.path.size()) - 1) continue;
            site = place(master, wire.path[at]);
            if (site) {
              cut = static_cast<size_t>(at);
              faults_.push_back(repeater + ": moved " + std::to_string(shift) +
                                " gcells along its branch, its pieces differ in length");
            }
          }
        if (!site) {
          failure_reason_ = "no_site";
          faults_.push_back(repeater + ": no legal site near its fraction of the branch");
          return -1;
        }
        add_node(clock_name, repeater, first_index[level] + j + 1, master, *site, previous);
        std::vector<Gcell> piece(wire.path.begin() + start, wire.path.begin() + cut + 1);
        add_branch(clock_name, first_index[level] + j, previous + "_net", previous, repeater, driver_pin(previous),
                   load_pin(repeater), piece);
        previous = repeater;
        start = cut;
      }
      std::vector<Gcell> piece(wire.path.begin() + start, wire.path.end());
      add_branch(clock_name, first_index[level] + repeaters, previous + "_net", previous, wire.load, driver_pin(previous),
                 load_pin(wire.load), piece);
      node(wire.load)->parent = previous;
    }
    for (const Crowded& each : crowded)
      if (!apart(level_wires, each.wire, std::min<size_t>(cuts[0], level_wires[each.wire].path.size() - 1), each.pin))
        faults_.push_back(each.repeater + ": its pin lies within " + std::to_string(load_clearance) +
                          " gcells of another branch of its net, which the router may join to it");
    return 0;
  };

  // Lengthens every branch of a level by two steps, each net's branches
  // together. The branch that lacked a site takes its detour past its last
  // placed repeater, where the new way round needs the room
  auto lengthen_level = [&](std::vector<Wire>& trial, int steps) {
    std::vector<std::string> drivers;
    for (const Wire& wire : trial)
      if (std::find(drivers.begin(), drivers.end(), wire.driver) == drivers.end()) drivers.push_back(wire.driver);
    for (const std::string& driver : drivers) {
      NetPaths net;
      std::vector<size_t> members;
      for (size_t w = 0; w < trial.size(); ++w)
        if (trial[w].driver == driver) net.branches.push_back(trial[w].path), members.push_back(w);
      for (size_t b = 0; b < net.branches.size(); ++b) {
        if (members[b] == needy_wire) {
          std::vector<Gcell> keep_out;
          for (size_t other = 0; other < net.branches.size(); ++other)
            if (other != b) keep_out.insert(keep_out.end(), net.branches[other].begin(), net.branches[other].end());
          size_t after = std::max(split_indices(net)[b], needy_from);
          auto longer = lengthen(site_graph_, net.branches[b], steps, after, keep_out);
          if (!longer) longer = lengthen(graph_, net.branches[b], steps, after, keep_out);
          if (longer) {
            net.branches[b] = *longer;
            continue;
          }
        }
        if (!stretch(site_graph_, net, b, net.branches[b].front(), steps) &&
            !stretch(graph_, net, b, net.branches[b].front(), steps))
          return false;
      }
      for (size_t b = 0; b < members.size(); ++b) trial[members[b]].path = net.branches[b];
    }
    return true;
  };

  // When a repeater finds no site at its cut even by another way round, the
  // whole level grows by two steps, which gives a tight branch room to swing
  // out to a gcell with a site; after a few tries the repeater is placed off
  // its cut and the spread is reported
  const int max_growth = 3;
  size_t first_branch = result_.branches.size();
  for (int level = 1; level <= depth; ++level) {
    int steps = level_steps[level];
    for (int growth = 0;; ++growth) {
      bool final_try = growth >= max_growth;
      size_t nodes = result_.nodes.size(), branches = result_.branches.size();
      std::vector<Wire> trial = wires[level];
      int outcome = lay_out(level, steps, trial, final_try);
      if (outcome < 0) return false;
      if (outcome == 0) {
        wires[level] = trial;
        break;
      }
      rollback(nodes, branches, result_.levels.size());

      std::vector<Wire> longer = wires[level];
      double length = (steps + 2) * pitch_ + 2 * pitch_;
      std::string load_master = level == depth ? strongest_ : level_master[level + 1];
      LevelDesign design = level_cell(levels.fanouts[level - 1], length, load_master);
      if (design.fits && design.cell == level_master[level] && design.repeaters == level_repeaters[level] &&
          lengthen_level(longer, steps + 2)) {
        wires[level] = longer;
        steps += 2;
        level_fractions[level] = design.fractions;
        level_reach[level] = {design.head_reach, design.piece_reach};
        say(clock_name + ": tree level " + std::to_string(level) + " lengthened by two gcells to give a repeater a site");
      } else {
        growth = max_growth - 1;
      }
    }
    level_steps[level] = steps;
  }
  settle(clock_name, first_branch, clock.final_level);

  for (auto& each : result_.nodes)
    if (each.clock == clock_name && each.level == 0) each.level = clock.final_level;

  // level records
  for (int level = 1; level <= depth; ++level)
    for (int j = 0; j <= level_repeaters[level]; ++j) {
      int at = first_index[level] + j;
      double length = 0;
      for (const PlanBranch& branch : result_.branches)
        if (branch.clock == clock_name && branch.level == at) length = std::max(length, branch.length);
      result_.levels.push_back({clock_name, at, j == 0 ? "tree" : "repeater", level_master[level], length,
                                j == 0 ? levels.fanouts[level - 1] : 1});
    }
  return true;
}

// Timing pieces

std::vector<double> Planner::chain_timing(const std::vector<PathStage>& stages, std::vector<double> arrival,
                                          std::vector<double>& slew, bool& outside, double* steepest) const {
  for (const PathStage& step : stages)
    for (size_t s = 0; s < scenarios_; ++s) {
      size_t corner = s % corners_;
      double load;
      if (models_[corner].cell(step.load)) {
        load = timer_.input_capacitance(step.load, corner);
      } else {
        auto found = node_index_.find(step.load);
        load = found != node_index_.end() ? timer_.input_capacitance(result_.nodes[found->second].cell, corner)
                                          : timer_.port_capacitance(step.load, corner);
      }
      if (step.driver.empty()) {
        double delay = timer_.wire_delay(step.length, load, corner);
        arrival[s] += delay;
        slew[s] = std::sqrt(slew[s] * slew[s] + 4.84 * delay * delay);
        continue;
      }
      double length = std::max(step.length, models_[corner].min_length(step.driver, step.fanout));
      auto [delay, out] = timer_.stage(step.driver, step.fanout, length, load, slew[s], corner, outside);
      arrival[s] += delay;
      slew[s] = out;
      if (steepest) *steepest = std::max(*steepest, out);
    }
  return arrival;
}

// Where the root stage will go, with the first root cell placed nearest
// the root pin; every root cell reserves the same footprint, so the choice of
// cells does not move it
void Planner::root_geometry(ClockPlan& clock) {
  const CellInfo& first = cell_info(strongest_);
  auto site = sites_.find(clock.clock->root, std::max(first.width, reserve_width_), first.height, 60);
  clock.start = site ? Point{site->x + first.width / 2, site->y + first.height / 2} : clock.clock->root;
  clock.start_gcell = graph_.gcell_at(clock.start);
  if (!graph_.is_free(clock.start_gcell)) clock.start_gcell = clock.root_gcell;
  auto wire = graph_.route(clock.root_gcell, clock.start_gcell);
  clock.root_wire = planned(clock.clock->root, clock.start, wire ? *wire : std::vector<Gcell>{});
  Point top = load_pin(clock.top);
  Gcell top_gcell = graph_.gcell_at(top);
  if (!graph_.is_free(top_gcell)) top_gcell = *nearest_free(top_gcell);
  auto route = graph_.route(clock.start_gcell, top_gcell);
  clock.route = planned(clock.start, top, route ? *route : std::vector<Gcell>{});
  clock.routes.clear();

}

// The root route is the one wire that differs from clock to clock, so a
// routed capacitance above the stage table's moves one clock against the
// other. Its slew is held to half the limit, because the cell it drives runs
// slower with a steeper slew, and a 166 um route ending at 44 ps grew to
// 58 ps when routed at 1.17 times the table's capacitance. It takes the
// fewest repeaters that do so, since the least area put a BUFx4 every 55 um
// on arrangement one and raised its insertion delay by 112 ps at SS.
const LevelDesign& Planner::route_design(ClockPlan& clock, int extra) const {
  auto found = clock.routes.find(extra);
  if (found == clock.routes.end())
    found = clock.routes
                .emplace(extra, level_cell(1, clock.route + extra * pitch_, result_.nodes[node_index_.at(clock.top)].cell,
                                           root_route_slew * options_.slew_limit, true))
                .first;
  return found->second;
}

std::vector<PathStage> Planner::root_stages(ClockPlan& clock, const std::vector<std::string>& root_cells,
                                            int extra) const {
  std::vector<PathStage> stages;
  stages.push_back({"", 1, clock.root_wire, root_cells.front()});
  for (size_t j = 1; j < root_cells.size(); ++j) stages.push_back({root_cells[j - 1], 1, pitch_ / 2, root_cells[j]});
  const LevelDesign& design = route_design(clock, extra);
  std::string driver = root_cells.back();
  double piece = (clock.route + extra * pitch_) / (design.repeaters + 1);
  for (int j = 0; j < design.repeaters; ++j) {
    stages.push_back({driver, 1, piece, design.cell});
    driver = design.cell;
  }
  stages.push_back({driver, 1, piece, clock.top});
  return stages;
}

// Arrival at the root pin with the first root cell and its wire as load
std::vector<double> Planner::start_arrival(const ClockPlan& clock, const std::string& first_cell,
                                           std::vector<double>& slew, const std::vector<RootLoads>* loads) const {
  std::vector<double> arrival(scenarios_);
  slew.assign(scenarios_, 0);
  std::set<std::string> staged;
  for (const PortPlan& port : clock.ports) staged.insert(port.name);
  for (size_t s = 0; s < scenarios_; ++s) {
    size_t corner = s % corners_;
    RootLoads each = (loads ? *loads : root_loads_)[corner];
    each[clock.clock->name] = timer_.input_capacitance(first_cell, corner) +
                              timer_.wire_capacitance(clock.root_wire, corner) +
                              timer_.left_load(clock.clock->name, staged, corner);
    std::tie(arrival[s], slew[s]) = timer_.root_loaded(clock.clock->name, s / corners_, corner, each);
  }
  return arrival;
}

std::vector<RootLoads> Planner::planned_loads(const std::vector<ClockPlan>& clocks,
                                              const std::vector<std::string>& first) const {
  std::vector<RootLoads> loads = root_loads_;
  for (size_t k = 0; k < clocks.size(); ++k) {
    std::set<std::string> staged;
    for (const PortPlan& port : clocks[k].ports) staged.insert(port.name);
    for (size_t c = 0; c < corners_; ++c)
      loads[c][clocks[k].clock->name] = timer_.input_capacitance(first[k], c) +
                                        timer_.wire_capacitance(clocks[k].root_wire, c) +
                                        timer_.left_load(clocks[k].clock->name, staged, c);
  }
  return loads;
}

// Stages from the top node down to one leaf, as built
std::vector<PathStage> Planner::tree_stages(const std::string& leaf) const {
  std::vector<PathStage> stages;
  std::map<std::string, const PlanBranch*> branch_to;
  std::map<std::string, int> fanout;
  for (const PlanBranch& branch : result_.branches) {
    branch_to[branch.load] = &branch;
    ++fanout[branch.driver];
  }
  std::string current = leaf;
  while (true) {
    auto found = branch_to.find(current);
    if (found == branch_to.end()) break;
    const PlanBranch& branch = *found->second;
    if (branch.level == 0 || branch.driver == "-") break;
    const PlanNode& driver = result_.nodes[node_index_.at(branch.driver)];
    if (driver.level == 0) break;
    stages.push_back({driver.cell, fanout[branch.driver], branch.length, current});
    current = branch.driver;
  }
  std::reverse(stages.begin(), stages.end());
  return stages;
}

std::vector<PathStage> Planner::final_stages(const PortPlan& port, const FinalOption& option) const {
  std::vector<PathStage> stages;
  std::string driver = result_.nodes[node_index_.at(port.leaf)].cell;
  size_t near = option.tail ? option.cells.size() - 1 : option.cells.size();
  if (option.middle_steps >= 0) near = 0;
  for (size_t j = 0; j < near; ++j) {
    stages.push_back({driver, 1, pitch_ / 2, option.cells[j]});
    driver = option.cells[j];
  }
  double wire = option.wire_steps * pitch_ + stub(driver_pin(port.leaf), port.leaf_gcell);
  if (option.middle_steps >= 0) {
    stages.push_back({driver, 1, option.middle_steps * pitch_ + stub(driver_pin(port.leaf), port.leaf_gcell),
                      option.cells.front()});
    stages.push_back({option.cells.front(), 1, option.wire_steps * pitch_, option.cells.back()});
    stages.push_back({option.cells.back(), 1, port.tail_wire, port.name});
    return stages;
  }
  if (option.tail) {
    stages.push_back({driver, 1, wire, option.cells.back()});
    stages.push_back({option.cells.back(), 1, port.tail_wire, port.name});
  } else {
    stages.push_back({driver, 1, wire + stub(port.sink->pin_position, port.access), port.name});
  }
  return stages;
}

std::vector<FinalOption> Planner::final_options(const PortPlan& port, bool splits) const {
  std::vector<std::vector<std::string>> chains{{}};
  for (const std::string& a : cells_) chains.push_back({a});
  for (const std::string& a : cells_)
    for (const std::string& b : cells_) chains.push_back({a, b});
  std::vector<FinalOption> options;
  for (const auto& chain : chains) {
    for (int k = 0; k < max_wire_options; ++k) {
      int steps = port.min_steps + 2 * k;
      if (steps > port.max_steps) break;
      options.push_back({chain, steps, false});
    }
    if (chain.empty() || !port.tail_gcell) continue;
    for (int k = 0; k < max_wire_options; ++k) {
      int steps = port.tail_min + 2 * k;
      if (steps > port.tail_max) break;
      options.push_back({chain, steps, true});
    }

    // Two wires driven by cells of different strength add delay in two
    // different ratios of slow to fast, so together they reach points
    // between those of whole cells
    if (!splits || chain.size() != 2 || !port.middle_gcell) continue;
    for (int in = 0; in < max_split_options && port.middle_in + 2 * in <= port.middle_in_max; ++in)
      for (int out = 0; out < max_split_options && port.middle_out + 2 * out <= port.middle_out_max; ++out)
        options.push_back({chain, port.middle_out + 2 * out, true, port.middle_in + 2 * in});
  }
  return options;
}

// Holds a site for a tail cell in the free gcell nearest the port's access
// gcell, clear of the leaf's gcell
void Planner::place_tail(PortPlan& port) {
  const int reach = 6;
  std::vector<int> steps = step_map(graph_, port.access);
  std::vector<std::pair<int, int>> ranked;
  for (int dy = -reach; dy <= reach; ++dy)
    for (int dx = -reach; dx <= reach; ++dx) {
      Gcell cell{port.access.column + dx, port.access.row + dy};
      if (!graph_.is_free(cell)) continue;
      int index = cell.row * graph_.columns() + cell.column;
      if (steps[index] < 0 || steps[index] > reach || chebyshev(cell, port.leaf_gcell) < 2) continue;
      ranked.push_back({steps[index], index});
    }
  std::sort(ranked.begin(), ranked.end());
  for (const auto& [distance, index] : ranked) {
    Gcell cell{index % graph_.columns(), index / graph_.columns()};
    auto site = place(strongest_, cell);
    if (!site) continue;
    auto wire = graph_.route(cell, port.access);
    auto link = graph_.route(port.leaf_gcell, cell);
    if (!wire || !link) {
      sites_.release(*site, reserve_width_, cell_info(strongest_).height);
      continue;
    }
    port.tail_gcell = cell;
    port.tail_reserved = site;
    port.tail_wire = graph_.length(*wire) + stub(port.sink->pin_position, port.access);
    port.tail_min = static_cast<int>(link->size()) - 1;
    // In a channel two gcells wide a tail wire has no room for a detour,
    // and options beyond the room ranked the buildable ones past the
    // attempts a port is given
    std::vector<Gcell> pins = footprint(port.leaf);
    for (const Gcell& each : footprint_at(*site)) pins.push_back(each);
    port.tail_max = wire_room(port.leaf_gcell, cell, pins, port.tail_min + 2 * (max_wire_options - 1));
    return;
  }
}

void Planner::release_tail(PortPlan& port) {
  double height = cell_info(strongest_).height;
  if (port.tail_reserved) sites_.release(*port.tail_reserved, reserve_width_, height);
  if (port.middle_reserved) sites_.release(*port.middle_reserved, reserve_width_, height);
  port.tail_reserved.reset();
  port.middle_reserved.reset();
}

// Holds a site for a second final cell a few gcells from the leaf and clear
// of the tail, so that wires of their own lead to it and from it
void Planner::place_middle(PortPlan& port) {
  if (!port.tail_gcell) return;
  std::vector<int> steps = step_map(graph_, port.leaf_gcell);
  std::vector<std::pair<std::pair<int, int>, int>> ranked;
  const int reach = 6;
  for (int dy = -reach; dy <= reach; ++dy)
    for (int dx = -reach; dx <= reach; ++dx) {
      Gcell cell{port.leaf_gcell.column + dx, port.leaf_gcell.row + dy};
      if (!graph_.is_free(cell)) continue;
      int index = cell.row * graph_.columns() + cell.column;
      if (steps[index] < 2 || steps[index] > reach || chebyshev(cell, *port.tail_gcell) < 2) continue;
      ranked.push_back({{std::abs(steps[index] - 3), manhattan(cell, port.access)}, index});
    }
  std::sort(ranked.begin(), ranked.end());
  for (const auto& [rank, index] : ranked) {
    Gcell cell{index % graph_.columns(), index / graph_.columns()};
    auto in = graph_.route(port.leaf_gcell, cell);
    auto out = graph_.route(cell, *port.tail_gcell);
    if (!in || !out) continue;
    auto site = place(strongest_, cell);
    if (!site) continue;
    port.middle_gcell = cell;
    port.middle_reserved = site;
    port.middle_in = static_cast<int>(in->size()) - 1;
    port.middle_out = static_cast<int>(out->size()) - 1;
    std::vector<Gcell> leaf = footprint(port.leaf), middle = footprint_at(*site);
    std::vector<Gcell> tail = port.tail_reserved ? footprint_at(*port.tail_reserved) : std::vector<Gcell>{};
    std::vector<Gcell> pins_in = leaf, pins_out = middle;
    pins_in.insert(pins_in.end(), middle.begin(), middle.end());
    pins_out.insert(pins_out.end(), tail.begin(), tail.end());
    port.middle_in_max = wire_room(port.leaf_gcell, cell, pins_in, port.middle_in + 2 * (max_split_options - 1));
    port.middle_out_max = wire_room(cell, *port.tail_gcell, pins_out, port.middle_out + 2 * (max_split_options - 1));
    return;
  }
}

// A final cell in its gcell, or beside it when the gcell is full
std::optional<Point> Planner::place_final(const std::string& master, Gcell gcell) {
  auto site = place(master, gcell);
  for (int heading = 0; heading < 4 && !site; ++heading) {
    Gcell beside{gcell.column + (heading == 0) - (heading == 2), gcell.row + (heading == 1) - (heading == 3)};
    if (graph_.is_free(beside)) site = place(master, beside);
  }
  return site;
}

void Planner::leaf_timing(ClockPlan& clock, const std::vector<std::string>& root_cells, int extra) const {
  std::vector<double> slew;
  std::vector<double> arrival = start_arrival(clock, root_cells.front(), slew);
  bool outside = false;
  std::vector<double> top_arrival = chain_timing(root_stages(clock, root_cells, extra), arrival, slew, outside);
  for (PortPlan& port : clock.ports) {
    port.slew = slew;
    port.arrival = chain_timing(tree_stages(port.leaf), top_arrival, port.slew, outside);
  }
}

}  // namespace sinope
