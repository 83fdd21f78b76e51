// Root and final stages, predictions and refit
#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <numeric>

#include "planner_impl.h"
#include "text_io.h"

namespace sinope {

namespace {

const double infinity = std::numeric_limits<double>::infinity();
const int max_root_cells = 20;
const int coarse_detours[] = {0, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256};  // gcell steps
const size_t fine_candidates = 6;
const double reguide_spread = 0.04;  // routed level spread that is guided again
const double level_spread_bar = 0.05;  // beyond it a level's furthest branch is guided again
const double keep_margin = 0.5;  // ps a refit must gain before it changes a stage
// Share of the skew bar that a refit must gain on a trunk that meets the bar
// as routed, since a refit costs a detailed reroute
const double kept_trunk_gain = 0.10;
const int max_wire_options = 40;
const double target_raises[] = {0, 10, 20, 40, 80, 120, 180};  // ps at the slow corner
const double raise_cost = 0.02;  // ps of spread that a ps of raised target is worth
const double moved_threshold = 0.5;  // ps a built stage may lie further from the target than fitted
const double excess_margin = 0.1;    // ps of ceiling excess a refit may add

}  // namespace

// Final stage candidates

OptionTable Planner::option_table(const PortPlan& port, bool splits) const {
  OptionTable table;
  std::vector<FinalOption> candidates = final_options(port, splits);
  for (const FinalOption& option : candidates) {
    std::vector<double> slew = port.slew;
    bool outside = false;
    double steepest = 0;
    std::vector<double> arrival = chain_timing(final_stages(port, option), port.arrival, slew, outside, &steepest);
    if (outside || steepest > options_.slew_limit) continue;
    std::vector<double> latency(scenarios_);
    for (size_t s = 0; s < scenarios_; ++s)
      latency[s] = arrival[s] + timer_.midrange(port.name, s % corners_) + (port.error.empty() ? 0 : port.error[s]);
    table.options.push_back(option);
    table.latency.push_back(latency);
    table.slew.push_back(slew);
  }
  table.steady.assign(table.options.size(), 1);
  for (size_t i = 1; i < table.options.size(); ++i)
    if (table.latency[i][0] < table.latency[table.minimal][0]) table.minimal = i;
  return table;
}

// Final stages that the target and the root stages are fitted to: set 0
// takes those whose port slews lie in a window of the planned width around the
// ports' typical tail stage, set 1 those with a tail, set 2 all of them. A
// port with none in its set keeps all of its stages
void Planner::mark_steady(std::vector<ClockPlan>& clocks, int set) {
  std::vector<std::vector<double>> typical(corners_);
  auto slew_at = [&](const OptionTable& table, size_t i, size_t corner) {
    double high = 0;
    for (size_t s = corner; s < scenarios_; s += corners_) high = std::max(high, table.slew[i][s]);
    return high;
  };
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      const OptionTable& table = tables_[port.name];
      size_t pick = table.options.size();
      for (size_t i = 0; i < table.options.size(); ++i)
        if (table.options[i].tail && (pick == table.options.size() || table.latency[i][0] < table.latency[pick][0]))
          pick = i;
      if (pick == table.options.size()) pick = table.minimal;
      if (pick < table.options.size())
        for (size_t c = 0; c < corners_; ++c) typical[c].push_back(slew_at(table, pick, c));
    }
  if (typical.front().empty()) return;
  std::vector<double> middle(corners_);
  for (size_t c = 0; c < corners_; ++c) {
    std::sort(typical[c].begin(), typical[c].end());
    middle[c] = typical[c][typical[c].size() / 2];
  }
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      OptionTable& table = tables_[port.name];
      bool any = false;
      for (size_t i = 0; i < table.options.size(); ++i) {
        bool inside = set == 2 || (set == 1 && table.options[i].tail);
        if (set == 0) {
          inside = true;
          for (size_t c = 0; c < corners_; ++c)
            if (std::fabs(slew_at(table, i, c) - middle[c]) > window_width_[c] / 2) inside = false;
        }
        table.steady[i] = inside;
        any = any || inside;
      }
      if (!any) table.steady.assign(table.options.size(), 1);
      table.minimal = table.options.size();
      for (size_t i = 0; i < table.options.size(); ++i)
        if (table.steady[i] && (table.minimal == table.options.size() || table.latency[i][0] < table.latency[table.minimal][0]))
          table.minimal = i;
      if (table.minimal == table.options.size()) table.minimal = 0;
    }
}

bool Planner::in_window(const OptionTable& table, size_t option) const {
  if (window_low_.empty()) return true;
  for (size_t s = 0; s < scenarios_; ++s)
    if (table.slew[option][s] < window_low_[s % corners_] - 1e-9 || table.slew[option][s] > window_high_[s % corners_] + 1e-9)
      return false;
  return true;
}

// Least largest error against the target, inside the slew window when one
// is set; a refit keeps the present stage unless another gains a margin
size_t Planner::choose(const PortPlan& port, const OptionTable& table, bool refitting) const {
  auto error = [&](size_t i) {
    double worst = 0;
    for (size_t s = 0; s < scenarios_; ++s) worst = std::max(worst, std::fabs(table.latency[i][s] - target_[s]));
    return worst;
  };
  auto usable = [&](size_t i) {
    return !port.refused.count(i) && !unbuildable(port, table.options[i]) &&
           (table.options[i].tail || table.options[i].wire_steps <= port.max_steps);
  };
  size_t best = table.options.size();
  double best_error = infinity;
  for (int pass = 0; pass < 2 && best == table.options.size(); ++pass)
    for (size_t i = 0; i < table.options.size(); ++i) {
      if (!usable(i) || (pass == 0 && !in_window(table, i))) continue;
      double each = error(i);
      if (each < best_error - 1e-9) best_error = each, best = i;
    }
  if (refitting && port.present)
    for (size_t i = 0; i < table.options.size(); ++i)
      if (table.options[i] == *port.present && usable(i) && in_window(table, i) &&
          error(i) <= best_error + keep_margin)
        return i;
  return best;
}

// Targets and root stages

// Longest wire from the leaf to the port that detours can give, found once
// from the geometry alone so that a plan and its refit offer the same stages
int Planner::longest_wire(const PortPlan& port) const {
  auto path = graph_.route(port.leaf_gcell, port.access);
  if (!path) return port.min_steps;
  auto fits = [&](int k) {
    NetPaths wire;
    wire.branches.push_back(*path);
    return stretch(graph_, wire, 0, port.leaf_gcell, port.min_steps + 2 * k);
  };
  int low = 0, high = max_wire_options - 1;
  if (fits(high)) return port.min_steps + 2 * high;
  while (high - low > 1) {
    int middle = (low + high) / 2;
    (fits(middle) ? low : high) = middle;
  }
  return port.min_steps + 2 * low;
}

// Least common target of every mode, inside the cone of what cells and wire
// can add, from the final stages' candidates
void Planner::least_targets(std::vector<ClockPlan>& clocks, bool talk) {
  // cone of what cells and wire can add, from the final stages
  double low = infinity, high = -infinity;
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      const OptionTable& table = tables_[port.name];
      if (table.options.empty()) continue;
      for (size_t i = 0; i < table.options.size(); ++i) {
        if (!table.steady[i]) continue;
        double slow = table.latency[i][0] - table.latency[table.minimal][0];
        double fast = table.latency[i][1] - table.latency[table.minimal][1];
        if (slow < 1) continue;
        low = std::min(low, fast / slow);
        high = std::max(high, fast / slow);
      }
    }
  Cone cone;
  if (low <= high) cone = {std::max(0.0, low), high};
  cone_ = cone;
  if (talk) say("fit: cone of stage delays fast/slow " + fixed(cone.low_ratio) + " to " + fixed(cone.high_ratio));

  // least common target of every mode
  target_.assign(scenarios_, 0);
  for (size_t mode = 0; mode < modes_; ++mode) {
    std::vector<Pair> bases;
    for (ClockPlan& clock : clocks)
      for (PortPlan& port : clock.ports) {
        const OptionTable& table = tables_[port.name];
        if (table.options.empty()) continue;
        bases.push_back({table.latency[table.minimal][mode * corners_], table.latency[table.minimal][mode * corners_ + 1]});
      }
    Pair target = least_target(bases, cone);
    target_[mode * corners_] = target.slow;
    target_[mode * corners_ + 1] = target.fast;
    if (talk) say("fit: least target " + problem_.modes[mode] + " " + fixed(target.slow) + " " + fixed(target.fast));
  }
}

void Planner::fit_roots(std::vector<ClockPlan>& clocks, bool refitting) {
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) port.max_steps = longest_wire(port);
  std::vector<std::vector<std::string>> present_cells;
  std::vector<int> present_extra;
  std::vector<std::string> present_first, strongest_first;
  for (ClockPlan& clock : clocks) {
    root_geometry(clock);
    if (clock.root_cells.empty()) clock.root_cells = {strongest_};
    present_cells.push_back(clock.root_cells);
    present_extra.push_back(clock.extra);
    present_first.push_back(clock.root_cells.front());
    strongest_first.push_back(strongest_);
  }

  // A refit starts from the timing of the root stages as built, taken back
  // to root stages of the strongest cell alone on every root net. Fitted from
  // the present root stages instead, every refit raised the target and
  // lengthened the root stages again.
  std::vector<std::vector<PortPlan>> present;
  root_loads_ = planned_loads(clocks, present_first);
  for (ClockPlan& clock : clocks) {
    leaf_timing(clock, clock.root_cells, clock.extra);
    present.push_back(clock.ports);
  }
  const std::vector<RootLoads> baseline = planned_loads(clocks, strongest_first);
  root_loads_ = baseline;
  for (size_t k = 0; k < clocks.size(); ++k) {
    ClockPlan& clock = clocks[k];
    clock.root_cells = {strongest_};
    clock.extra = 0;
    leaf_timing(clock, clock.root_cells, clock.extra);
    for (size_t p = 0; p < clock.ports.size(); ++p) {
      PortPlan& port = clock.ports[p];
      if (port.built_arrival.size() != scenarios_) continue;
      for (size_t s = 0; s < scenarios_; ++s) {
        port.arrival[s] += port.built_arrival[s] - present[k][p].arrival[s];
        port.slew[s] += port.built_slew[s] - present[k][p].slew[s];
      }
    }
    // split wires only refine what whole cells reach, so the root stages are
    // fitted without them
    for (PortPlan& port : clock.ports) tables_[port.name] = option_table(port, false);
  }

  // clocks whose root nets move other roots are fitted first
  std::vector<size_t> order;
  for (const std::string& name : timer_.root_order())
    for (size_t k = 0; k < clocks.size(); ++k)
      if (clocks[k].clock->name == name) order.push_back(k);
  window_widths();
  std::vector<PortPlan*> ports;
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports)
      if (!tables_[port.name].options.empty()) ports.push_back(&port);

  // Which final stages the root stages should be fitted to depends on where
  // the slew window will lie, so the fit is made for each set in turn and the
  // one whose final stages then spread least is kept
  std::vector<RootFit> chosen;
  std::vector<double> chosen_target;
  double chosen_spread = infinity;
  int chosen_set = 0;
  // The least target is only a bound. A target raised along the cone gives
  // the root stages more cells to choose from, and it is taken when the
  // final stages then spread less by more than the raise costs.
  double chosen_cost = infinity;
  for (int set = 0; set < 3; ++set) {
    mark_steady(clocks, set);
    least_targets(clocks, false);
    std::vector<double> least = target_;
    for (double ratio : {cone_.low_ratio, 0.5 * (cone_.low_ratio + cone_.high_ratio), cone_.high_ratio})
      for (double raise : target_raises) {
        if (raise == 0 && ratio != cone_.low_ratio) continue;
        for (size_t s = 0; s < scenarios_; ++s) target_[s] = least[s] + raise * (s % corners_ == 0 ? 1 : ratio);
        if (raise > 0 && !below_ceiling(target_)) continue;

        // each clock is fitted with the first cells chosen for the clocks
        // before it and the strongest cell on the nets of those after it
        std::vector<RootFit> roots(clocks.size());
        root_loads_ = baseline;
        for (size_t k : order) {
          roots[k] = fit_root(clocks[k], present_cells[k], present_extra[k], baseline);
          for (size_t c = 0; c < corners_; ++c) root_loads_[c][clocks[k].clock->name] = baseline[c].at(clocks[k].clock->name) -
              timer_.input_capacitance(strongest_, c) + timer_.input_capacitance(roots[k].cells.front(), c);
        }

        for (size_t k = 0; k < clocks.size(); ++k)
          for (PortPlan& port : clocks[k].ports)
            for (auto& latency : tables_[port.name].latency)
              for (size_t s = 0; s < scenarios_; ++s) latency[s] += roots[k].shift[s];
        double spread = fit_windowed(ports, target_).spread;
        for (size_t k = 0; k < clocks.size(); ++k)
          for (PortPlan& port : clocks[k].ports)
            for (auto& latency : tables_[port.name].latency)
              for (size_t s = 0; s < scenarios_; ++s) latency[s] -= roots[k].shift[s];
        double cost = spread + raise_cost * raise;
        if (cost < chosen_cost - 1e-6)
          chosen_cost = cost, chosen_spread = spread, chosen = roots, chosen_target = target_, chosen_set = set;
      }
  }
  mark_steady(clocks, chosen_set);
  least_targets(clocks, true);
  target_ = chosen_target;

  // A refit keeps every root stage unless the new ones narrow the final
  // stages' spread by more than the margin
  bool keep_all = false;
  if (refitting) {
    for (size_t k = 0; k < clocks.size(); ++k)
      for (PortPlan& port : clocks[k].ports)
        for (auto& latency : tables_[port.name].latency)
          for (size_t s = 0; s < scenarios_; ++s) latency[s] += chosen[k].present_shift[s];
    WindowFit present = fit_windowed(ports, target_);
    for (size_t k = 0; k < clocks.size(); ++k)
      for (PortPlan& port : clocks[k].ports)
        for (auto& latency : tables_[port.name].latency)
          for (size_t s = 0; s < scenarios_; ++s) latency[s] -= chosen[k].present_shift[s];
    keep_all = present.spread <= chosen_spread + keep_margin;
    if (keep_all) target_ = present.target;
  }
  root_lines_.clear();
  for (size_t k = 0; k < clocks.size(); ++k) {
    ClockPlan& clock = clocks[k];
    RootFit& root = chosen[k];
    if (keep_all || (refitting && root.present_score <= root.score + keep_margin)) {
      root.cells = present_cells[k];
      root.extra = present_extra[k];
      root.score = root.present_score;
    }
    if (root.cells != present_cells[k] || root.extra != present_extra[k]) roots_changed_ = true;
    clock.root_cells = root.cells;
    clock.extra = root.extra;
    present_first[k] = root.cells.front();
    std::string text;
    for (const std::string& cell : root.cells) text += " " + cell;
    root_lines_.push_back("fit: root stage of " + clock.clock->name + ":" + text + ", route detour " +
                          std::to_string(root.extra) + " steps (largest error " + fixed(root.score) + " ps)");
    say(root_lines_.back());
  }
  root_loads_ = planned_loads(clocks, present_first);
}

// Root stage of one clock from the cells that best serve its ports, against
// the present target and the steady final stages
RootFit Planner::fit_root(ClockPlan& clock, const std::vector<std::string>& present_cells, int present_extra,
                          const std::vector<RootLoads>& baseline) {
  // The final stages' latencies were taken with the strongest cell on every
  // root net, so every trial is measured against that
  std::vector<double> slew;
  std::vector<double> start = start_arrival(clock, clock.root_cells.front(), slew, &baseline);
  bool outside = false;
  std::vector<double> present_slew = slew;
  std::vector<double> present =
      chain_timing(root_stages(clock, clock.root_cells, clock.extra), start, present_slew, outside);

  // steady stages of every port by slow latency, for a search outward from
  // the latency that a root stage asks for
  std::vector<std::vector<size_t>> sorted;
  for (const PortPlan& port : clock.ports) {
    const OptionTable& table = tables_[port.name];
    std::vector<size_t> order;
    for (size_t i = 0; i < table.options.size(); ++i)
      if (table.steady[i] && !unbuildable(port, table.options[i])) order.push_back(i);
    std::stable_sort(order.begin(), order.end(),
                     [&](size_t x, size_t y) { return table.latency[x][0] < table.latency[y][0]; });
    sorted.push_back(order);
  }

  // the cells ahead of the route are timed once for every detour
  std::vector<double> best_arrival = present;
  std::vector<double> head_arrival, head_slew;
  bool head_beyond = false;
  auto time_head = [&](const std::vector<std::string>& cells) {
    std::vector<PathStage> stages = root_stages(clock, cells, 0);
    stages.resize(cells.size());
    std::vector<double> head_start = start_arrival(clock, cells.front(), head_slew);
    head_beyond = false;
    head_arrival = chain_timing(stages, head_start, head_slew, head_beyond);
  };
  auto score = [&](const std::vector<std::string>& cells, int extra, double bound, std::vector<double>& arrival) {
    if (!route_design(clock, extra).fits || head_beyond) return infinity;
    std::vector<PathStage> stages = root_stages(clock, cells, extra);
    stages.erase(stages.begin(), stages.begin() + cells.size());
    std::vector<double> each_slew = head_slew;
    bool beyond = false;
    arrival = chain_timing(stages, head_arrival, each_slew, beyond);
    if (beyond) return infinity;
    for (double each : each_slew)
      if (each > options_.slew_limit) return infinity;
    double worst = 0;
    for (size_t p = 0; p < clock.ports.size(); ++p) {
      const OptionTable& table = tables_[clock.ports[p].name];
      const std::vector<size_t>& order = sorted[p];
      double want = target_[0] - arrival[0] + present[0];
      size_t middle = std::lower_bound(order.begin(), order.end(), want,
                                       [&](size_t i, double value) { return table.latency[i][0] < value; }) -
                      order.begin();
      double best = infinity;
      auto consider = [&](size_t i) {
        double error = 0;
        for (size_t s = 0; s < scenarios_ && error < best; ++s)
          error = std::max(error, std::fabs(table.latency[i][s] + arrival[s] - present[s] - target_[s]));
        best = std::min(best, error);
      };
      for (size_t k = middle; k < order.size() && table.latency[order[k]][0] - want < best; ++k) consider(order[k]);
      for (size_t k = middle; k > 0 && want - table.latency[order[k - 1]][0] < best; --k) consider(order[k - 1]);
      worst = std::max(worst, best);
      if (worst >= bound) return worst;
    }
    return worst;
  };

  // every multiset of at most two kinds of delay cell, weakest first, ahead
  // of the strongest cell, which drives the route; the route may take a
  // detour, which adds wire delay where cells add cell delay
  RootFit fit;
  fit.cells = clock.root_cells;
  // the starting point keeps within the least detour and the cap too
  fit.extra = std::min(std::max(clock.extra, std::min(clock.min_extra, clock.max_extra)), clock.max_extra);
  std::vector<double> arrival;
  time_head(fit.cells);
  fit.score = score(fit.cells, fit.extra, infinity, arrival);
  fit.present_score = fit.score;
  double best_area = infinity;
  auto try_fit = [&](const std::vector<std::string>& cells, int extra, double area, double each) {
    if (each < fit.score - 1e-6 || (each < fit.score + 1e-6 && area < best_area)) {
      fit.score = each;
      fit.cells = cells;
      fit.extra = extra;
      best_area = area;
      best_arrival = arrival;
    }
  };

  // Each cell choice is scored on coarse detours first, and the best few
  // are then tried at every detour between their best coarse neighbours,
  // since a step of 32 gcells at the slow corner moves the root by several ps
  struct Candidate {
    double score;
    std::vector<std::string> cells;
    int extra;
    double area;
  };
  std::vector<Candidate> candidates;
  double runner_up = infinity;
  std::vector<double> best_scores;
  std::vector<int> counts(cells_.size(), 0);
  std::function<void(size_t, int, int)> visit = [&](size_t type, int left, int kinds) {
    if (type == cells_.size()) {
      std::vector<std::string> cells;
      for (size_t t = 0; t < cells_.size(); ++t)
        for (int k = 0; k < counts[t]; ++k) cells.push_back(cells_[t]);
      cells.push_back(strongest_);
      double area = 0;
      for (const std::string& cell : cells) area += cell_info(cell).area;
      time_head(cells);
      double best_here = infinity;
      int best_extra = 0;
      // the least detour is scored in place of the listed ones below it
      int least = std::min(clock.min_extra, clock.max_extra);
      bool least_scored = false;
      for (int listed : coarse_detours) {
        if (listed > clock.max_extra) break;
        if (listed < least && least_scored) continue;
        least_scored = least_scored || listed < least;
        int extra = std::max(listed, least);
        double each = score(cells, extra, std::max(fit.score, runner_up) + 1e-6, arrival);
        if (each < best_here) best_here = each, best_extra = extra;
        try_fit(cells, extra, area, each);
      }
      if (best_here < infinity) {
        candidates.push_back({best_here, cells, best_extra, area});
        best_scores.insert(std::upper_bound(best_scores.begin(), best_scores.end(), best_here), best_here);
        if (best_scores.size() >= fine_candidates) runner_up = best_scores[fine_candidates - 1];
      }
      return;
    }
    for (int k = 0; k <= left && (k == 0 || kinds < 2); ++k) {
      counts[type] = k;
      visit(type + 1, left - k, kinds + (k > 0));
    }
    counts[type] = 0;
  };
  visit(0, max_root_cells, 0);
  std::sort(candidates.begin(), candidates.end(),
            [](const Candidate& a, const Candidate& b) { return a.score < b.score; });
  if (candidates.size() > fine_candidates) candidates.resize(fine_candidates);
  for (const Candidate& candidate : candidates) {
    auto at = std::lower_bound(std::begin(coarse_detours), std::end(coarse_detours) - 1, candidate.extra);
    int low = at == std::begin(coarse_detours) ? 0 : *(at - 1);
    int high = at + 1 == std::end(coarse_detours) ? candidate.extra : *(at + 1);
    time_head(candidate.cells);
    // every path between two gcells has the same parity, so a detour adds
    // an even number of steps
    for (int extra = low + 2; extra < high && extra <= clock.max_extra; extra += 2) {
      if (extra == candidate.extra || extra < std::min(clock.min_extra, clock.max_extra)) continue;
      double each = score(candidate.cells, extra, fit.score + 1e-6, arrival);
      try_fit(candidate.cells, extra, candidate.area, each);
    }
  }
  fit.shift.assign(scenarios_, 0);
  for (size_t s = 0; s < scenarios_; ++s) fit.shift[s] = best_arrival[s] - present[s];

  // score the plan's root stage for a refit that may keep it
  std::vector<double> kept_arrival;
  time_head(present_cells);
  fit.present_score = score(present_cells, present_extra, infinity, kept_arrival);
  fit.present_shift.assign(scenarios_, 0);
  if (kept_arrival.size() == scenarios_)
    for (size_t s = 0; s < scenarios_; ++s) fit.present_shift[s] = kept_arrival[s] - present[s];
  return fit;
}

void Planner::exact_leaf_timing(ClockPlan& clock, const std::set<std::string>& staged) const {
  PlanIndex index(result_);
  for (PortPlan& port : clock.ports) {
    std::vector<PathStage> stages = timer_.path(index, clock.clock->name, port.leaf);
    port.arrival.assign(scenarios_, 0);
    port.slew.assign(scenarios_, 0);
    for (size_t s = 0; s < scenarios_; ++s) {
      PortTiming timing = timer_.time(stages, index, clock.clock->name, s / corners_, s % corners_, staged);
      port.arrival[s] = timing.arrival;
      port.slew[s] = timing.slew;
    }
  }
}

// Width of the port slew window at each corner: the stage table's steepest
// rise of cell delay with input slew, within the slew limit, must not turn
// the window into more than a tenth of the skew bar
void Planner::window_widths() {
  window_width_.assign(corners_, options_.slew_limit);
  for (size_t c = 0; c < corners_; ++c) {
    double bar = 0;
    for (const SinkArc& arc : problem_.sink_arcs)
      if (arc.corner == problem_.corners[c]) bar = std::max(bar, arc.skew());
    double steepest = 0;
    for (const std::string& cell : cells_) {
      const StageGrid* grid = models_[c].grid(cell, 1);
      if (!grid) continue;
      for (size_t k = 1; k < grid->slews.size(); ++k) {
        if (grid->slews[k - 1] >= options_.slew_limit) break;
        for (double length : grid->lengths)
          for (double load : grid->loads) {
            auto lower = grid->lookup(length, load, grid->slews[k - 1]);
            auto upper = grid->lookup(length, load, grid->slews[k]);
            if (lower && upper)
              steepest = std::max(steepest, (upper->first - lower->first) / (grid->slews[k] - grid->slews[k - 1]));
          }
      }
    }
    if (steepest > 0 && bar > 0) window_width_[c] = std::min(options_.slew_limit, 0.1 * bar / steepest);
  }
}

// Options of every port inside the best slew window at the given scale,
// where best is the least largest error against the target; empty when no
// window holds an option of every port
std::vector<size_t> Planner::fit_window(const std::vector<PortPlan*>& ports, const std::vector<double>& target,
                                        double scale, std::vector<double>& low, std::vector<double>& high) const {
  const size_t kept = 80;
  struct Candidate {
    size_t port, option;
    double error;
    std::vector<double> low, high;  // slew per corner over the modes
  };
  std::vector<Candidate> candidates;
  for (size_t p = 0; p < ports.size(); ++p) {
    const PortPlan& port = *ports[p];
    const OptionTable& table = tables_.at(port.name);
    std::vector<std::pair<double, size_t>> ranked;
    for (size_t i = 0; i < table.options.size(); ++i) {
      if (port.refused.count(i) || unbuildable(port, table.options[i]) ||
          (!table.options[i].tail && table.options[i].wire_steps > port.max_steps))
        continue;
      double worst = 0;
      for (size_t s = 0; s < scenarios_; ++s) worst = std::max(worst, std::fabs(table.latency[i][s] - target[s]));
      ranked.push_back({worst, i});
    }
    std::sort(ranked.begin(), ranked.end());
    for (size_t k = 0; k < ranked.size() && k < kept; ++k) {
      Candidate each{p, ranked[k].second, ranked[k].first, std::vector<double>(corners_, infinity),
                     std::vector<double>(corners_, -infinity)};
      for (size_t s = 0; s < scenarios_; ++s) {
        double slew = table.slew[ranked[k].second][s];
        each.low[s % corners_] = std::min(each.low[s % corners_], slew);
        each.high[s % corners_] = std::max(each.high[s % corners_], slew);
      }
      candidates.push_back(each);
    }
  }

  std::vector<double> width(corners_);
  for (size_t c = 0; c < corners_; ++c) width[c] = window_width_[c] * scale;
  double best_error = infinity;
  std::vector<size_t> best;
  std::vector<double> floors(corners_, 0);
  std::function<void(size_t, const std::vector<size_t>&)> search = [&](size_t corner,
                                                                        const std::vector<size_t>& inside) {
    std::vector<char> present(ports.size(), 0);
    for (size_t k : inside) present[candidates[k].port] = 1;
    for (char each : present)
      if (!each) return;
    if (corner == corners_) {
      std::vector<double> error(ports.size(), infinity);
      std::vector<size_t> pick(ports.size(), 0);
      for (size_t k : inside)
        if (candidates[k].error < error[candidates[k].port] - 1e-9)
          error[candidates[k].port] = candidates[k].error, pick[candidates[k].port] = candidates[k].option;
      double worst = *std::max_element(error.begin(), error.end());
      if (worst < best_error - 1e-6) {
        best_error = worst;
        best = pick;
        low = floors;
        high.assign(corners_, 0);
        for (size_t c = 0; c < corners_; ++c) high[c] = floors[c] + width[c];
      }
      return;
    }
    double step = width[corner] / 32;
    std::vector<double> starts;
    for (size_t k : inside) starts.push_back(std::floor(candidates[k].low[corner] / step) * step);
    std::sort(starts.begin(), starts.end());
    starts.erase(std::unique(starts.begin(), starts.end()), starts.end());
    for (double start : starts) {
      std::vector<size_t> within;
      for (size_t k : inside)
        if (candidates[k].low[corner] >= start - 1e-9 && candidates[k].high[corner] <= start + width[corner] + 1e-9)
          within.push_back(k);
      floors[corner] = start;
      search(corner + 1, within);
    }
  };
  std::vector<size_t> all(candidates.size());
  std::iota(all.begin(), all.end(), 0);
  search(0, all);
  return best;
}

// Every port is held to a common slew window, because the abstract's arcs
// have no slew axis. The window is placed where the ports meet the target
// best, and the target moves to the middle of what they reach; a window that
// no placement fits is widened by half, and after four widenings the stages
// are chosen without one
WindowFit Planner::fit_windowed(const std::vector<PortPlan*>& ports, const std::vector<double>& start) const {
  WindowFit best;
  auto spread = [&](const std::vector<size_t>& picks, std::vector<double>& middle) {
    double widest = 0;
    middle.assign(scenarios_, 0);
    for (size_t s = 0; s < scenarios_; ++s) {
      double low = infinity, high = -infinity;
      for (size_t p = 0; p < ports.size(); ++p) {
        double each = tables_.at(ports[p]->name).latency[picks[p]][s];
        low = std::min(low, each), high = std::max(high, each);
      }
      middle[s] = 0.5 * (low + high);
      widest = std::max(widest, high - low);
    }
    return widest;
  };
  auto keep = [&](const std::vector<size_t>& picks, const std::vector<double>& low, const std::vector<double>& high,
                  std::vector<double>& target) {
    std::vector<double> middle;
    double each = spread(picks, middle);
    if (each < best.spread - 1e-6) best = {picks, low, high, middle, each};
    target = middle;
  };
  if (ports.empty()) return best;

  double scale = 1;
  for (int widening = 0; widening < 5 && best.picks.empty(); ++widening, scale *= 1.5) {
    std::vector<double> target = start;
    for (int round = 0; round < 4; ++round) {
      std::vector<double> low, high;
      std::vector<size_t> picks = fit_window(ports, target, scale, low, high);
      if (picks.empty()) break;
      keep(picks, low, high, target);
    }
  }
  if (!best.picks.empty()) return best;

  std::vector<double> target = start;
  for (int round = 0; round < 4; ++round) {
    std::vector<size_t> picks;
    for (const PortPlan* port : ports) {
      const OptionTable& table = tables_.at(port->name);
      size_t pick = 0;
      double least = infinity;
      for (size_t i = 0; i < table.options.size(); ++i) {
        if (port->refused.count(i) || unbuildable(*port, table.options[i]) ||
            (!table.options[i].tail && table.options[i].wire_steps > port->max_steps))
          continue;
        double worst = 0;
        for (size_t s = 0; s < scenarios_; ++s) worst = std::max(worst, std::fabs(table.latency[i][s] - target[s]));
        if (worst < least - 1e-9) least = worst, pick = i;
      }
      picks.push_back(pick);
    }
    keep(picks, {}, {}, target);
  }
  return best;
}

// Final stages against a target recentred on what they reach
void Planner::fit_finals(std::vector<ClockPlan>& clocks, bool refitting) {
  // the ports' final stages are not built yet, but their ports will leave
  // the root nets
  std::set<std::string> staged;
  for (const ClockPlan& clock : clocks)
    for (const PortPlan& port : clock.ports) staged.insert(port.name);
  for (ClockPlan& clock : clocks) {
    exact_leaf_timing(clock, staged);
    for (PortPlan& port : clock.ports) tables_[port.name] = option_table(port);
  }
  window_widths();

  // the root stages were fitted to the present target, so the final stages start from it
  std::vector<PortPlan*> ports;
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports)
      if (!tables_[port.name].options.empty()) ports.push_back(&port);
  if (ports.empty()) return;
  WindowFit fit = fit_windowed(ports, target_);
  window_low_ = fit.low;
  window_high_ = fit.high;
  if (fit.low.empty()) {
    say("fit: no slew window holds every port, stages chosen without one");
  } else {
    std::string text;
    for (size_t c = 0; c < corners_; ++c)
      text += " " + problem_.corners[c] + " " + fixed(window_low_[c], 1) + " to " + fixed(window_high_[c], 1) + " ps";
    say("fit: port slew window" + text);
  }
  target_ = fit.target;
  for (size_t p = 0; p < ports.size(); ++p) ports[p]->option = tables_[ports[p]->name].options[fit.picks[p]];
  if (refitting)
    for (PortPlan* port : ports) {
      size_t pick = choose(*port, tables_[port->name], true);
      if (pick < tables_[port->name].options.size()) port->option = tables_[port->name].options[pick];
    }
  say("fit: predicted spread " + fixed(fit.spread, 2) + " ps");

  // A refit keeps every final stage as it is unless the new ones narrow the
  // spread of latencies by more than the margin
  if (!refitting || roots_changed_) return;
  std::vector<double> old_low(scenarios_, infinity), old_high(scenarios_, -infinity);
  std::vector<double> new_low = old_low, new_high = old_high;
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      const OptionTable& table = tables_[port.name];
      size_t present = table.options.size(), chosen = table.options.size();
      for (size_t i = 0; i < table.options.size(); ++i) {
        if (port.present && table.options[i] == *port.present) present = i;
        if (table.options[i] == port.option) chosen = i;
      }
      if (present == table.options.size() || chosen == table.options.size()) return;
      for (size_t s = 0; s < scenarios_; ++s) {
        old_low[s] = std::min(old_low[s], table.latency[present][s]);
        old_high[s] = std::max(old_high[s], table.latency[present][s]);
        new_low[s] = std::min(new_low[s], table.latency[chosen][s]);
        new_high[s] = std::max(new_high[s], table.latency[chosen][s]);
      }
    }
  double old_spread = 0, new_spread = 0;
  for (size_t s = 0; s < scenarios_; ++s) {
    old_spread = std::max(old_spread, old_high[s] - old_low[s]);
    new_spread = std::max(new_spread, new_high[s] - new_low[s]);
  }
  if (old_spread > new_spread + 2 * keep_margin) return;
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) port.option = *port.present;
  for (size_t s = 0; s < scenarios_; ++s) target_[s] = 0.5 * (old_low[s] + old_high[s]);
  say("fit: final stages kept, spread " + fixed(old_spread) + " ps against " + fixed(new_spread) + " ps refitted");
}

// Building the stages

bool Planner::build_root(ClockPlan& clock) {
  const std::string& clock_name = clock.clock->name;
  std::vector<std::string> names;
  Gcell previous_gcell = clock.root_gcell;
  for (size_t j = 0; j < clock.root_cells.size(); ++j) {
    const std::string& master = clock.root_cells[j];
    std::string cell = name(clock_name, "root" + std::to_string(j));
    std::optional<Point> site = j == 0 ? place_near(master, clock.start, 60) : place(master, clock.start_gcell);
    if (!site && j > 0) site = place_near(master, pin_of(names.back()), 20);
    if (!site) {
      faults_.push_back(cell + ": no legal site near the root pin");
      return false;
    }
    add_node(clock_name, cell, 0, master, *site, j == 0 ? "-" : names.back());
    // A link of the chain is a gcell or two long, so it runs between the
    // gcells of the pins themselves; a wide cell's input and output pins can
    // lie in gcells apart from its centre's, and the guides would otherwise
    // give a way round the planned path.
    Gcell here = pin_gcell(load_pin(cell));
    auto path = graph_.route(previous_gcell, here);
    if (!path) {
      faults_.push_back(cell + ": unreachable from the root pin");
      return false;
    }
    if (j == 0)
      add_branch(clock_name, 0, clock.clock->root_net, "-", cell, clock.clock->root, load_pin(cell), *path);
    else
      add_branch(clock_name, 0, name(clock_name, "root_link" + std::to_string(j)), names.back(), cell,
                 driver_pin(names.back()), load_pin(cell), *path);
    names.push_back(cell);
    previous_gcell = pin_gcell(driver_pin(cell));
  }

  // route to the top node with repeaters at common fractions
  Gcell top_gcell = graph_.gcell_at(pin_of(clock.top));
  if (!graph_.is_free(top_gcell)) top_gcell = *nearest_free(top_gcell);
  auto shortest_route = graph_.route(previous_gcell, top_gcell);
  if (!shortest_route) {
    faults_.push_back(clock_name + ": no path from the root stage to " + clock.top);
    return false;
  }
  int shortest = static_cast<int>(shortest_route->size()) - 1;
  // A clean route up to 4 steps (2.3 um, about 0.2 fF) over the planned one
  // is taken, since the final stages are fitted after it
  auto route = clear_route(previous_gcell, top_gcell, shortest + clock.extra, false, 4);
  auto clean = graph_.route(previous_gcell, top_gcell, {}, &trunk_runs(false));
  int excess = clean ? static_cast<int>(clean->size()) - 1 - shortest : 0;
  if (excess > clock.extra + 4) {
    if (last_round_) {
      faults_.push_back(clock_name + ": the root route's clean route is " + std::to_string(excess) +
                        " steps over the shortest path, it is built on the shortest path with a detour of " +
                        std::to_string(clock.extra));
    } else {
      clock.min_extra = std::max(clock.min_extra, excess);
      detour_capped_ = true;
    }
  }
  std::vector<Gcell> pins = footprint(names.back());
  for (const Gcell& cell : footprint(clock.top)) pins.push_back(cell);

  // A shortest path can run a long way along a partition's halo, where no
  // repeater cut has a site in reach, so a route that charges every gcell
  // without a site 10 steps stands by. Only the cuts need a site, and a thin
  // band without sites across a channel must not cut the route off.
  std::optional<std::vector<Gcell>> sited_route = graph_.route(previous_gcell, top_gcell, {}, &trunk_runs(false), 10000);
  int sited_excess = sited_route ? static_cast<int>(sited_route->size()) - 1 - shortest : 0;

  // Whether a path keeps its legs apart, which guide requires
  auto legs_apart = [](const std::vector<Gcell>& path) {
    for (size_t a = 0; a < path.size(); ++a)
      for (size_t b = a + 2; b < path.size(); ++b)
        if (std::abs(path[a].column - path[b].column) + std::abs(path[a].row - path[b].row) == 1) return false;
    return true;
  };

  // Lays the route with a detour, and checks that the guides of each piece
  // between repeaters leave the router no way round it, with a repeater's
  // pin anywhere in the gcells round its cut
  auto laid_with = [&](const std::vector<Gcell>& base, int extra, NetPaths& out, const RunMap* runs) {
    out.branches.assign(1, base);
    if (!stretch(graph_, out, 0, previous_gcell, shortest + extra, {}, pins, runs)) return false;
    const std::vector<Gcell>& path = out.branches.front();
    const LevelDesign& design = route_design(clock, extra);
    int repeaters = design.repeaters;
    int steps = static_cast<int>(path.size()) - 1;
    size_t start = 0;
    bool start_sited = true;
    for (int j = 1; j <= repeaters + 1; ++j) {
      size_t cut = j > repeaters ? path.size() - 1
                                 : std::min<size_t>(std::lround(double(j) * steps / (repeaters + 1)), path.size() - 1);
      std::vector<Gcell> piece(path.begin() + start, path.begin() + cut + 1);
      std::vector<Gcell> ends = j == 1 ? footprint(names.back()) : std::vector<Gcell>{};
      if (j > repeaters)
        for (const Gcell& cell : footprint(clock.top)) ends.push_back(cell);
      for (size_t at : {start, cut})
        if ((at == start && j > 1) || (at == cut && j <= repeaters))
          for (int dx = -1; dx <= 1; ++dx)
            for (int dy = -1; dy <= 1; ++dy) ends.push_back({path[at].column + dx, path[at].row + dy});
      int piece_steps = static_cast<int>(piece.size()) - 1;
      if (piece_steps - guided_steps(piece, ends) > 0.05 * piece_steps) return false;
      if (!legs_apart(piece)) return false;
      // A repeater's pin can lie a gcell to either side of its cut, because
      // the wider cells' pins lie off their centres, and guide then joins
      // the pin's gcell to the piece; it must not come beside the piece's
      // legs further along
      auto beside = [&](Gcell pin, size_t from, size_t to) {
        if (std::find(piece.begin(), piece.end(), pin) != piece.end()) return false;
        for (size_t k = from; k < to && k < piece.size(); ++k)
          if (std::abs(piece[k].column - pin.column) + std::abs(piece[k].row - pin.row) == 1) return true;
        return false;
      };
      for (int side : {-1, 1}) {
        Gcell end{piece.back().column + side, piece.back().row};
        Gcell first{piece.front().column + side, piece.front().row};
        if (j <= repeaters && piece.size() > 1 && beside(end, 0, piece.size() - 1)) return false;
        if (j > 1 && beside(first, 1, piece.size())) return false;
      }
      // A repeater placed off its cut, up to 3 gcells away, takes a stub
      // that guide joins to the piece, so no fold of the piece may come
      // within reach of that stub
      auto folded = [&](Gcell at, bool end) {
        for (size_t k = 0; k < piece.size(); ++k) {
          bool far_along = end ? k + 6 <= piece.size() : k >= 6;
          if (far_along && std::max(std::abs(piece[k].column - at.column), std::abs(piece[k].row - at.row)) <= 5) return true;
        }
        return false;
      };
      if (j > 1 && !start_sited && folded(piece.front(), false)) return false;
      start_sited = true;
      if (j <= repeaters) {
        const CellInfo& info = cell_info(design.cell);
        bool own = !stub_sites(design.cell, path[cut]).empty();
        bool sited = own ||
                     sites_.find(graph_.centre(path[cut]), std::max(info.width, reserve_width_), info.height, 3 * pitch_);
        if (!sited) return false;
        if (!own && folded(piece.back(), true)) return false;
        start_sited = own;
      }
      start = cut;
    }
    return true;
  };
  // Lay the loops clear of other wires first. A loop moved off a strap can
  // crowd a repeater's cut, so the detour is laid again without the charge.
  auto laid_on = [&](const std::vector<Gcell>& base, int extra, NetPaths& out) {
    return laid_with(base, extra, out, &trunk_runs(false)) || laid_with(base, extra, out, nullptr);
  };
  // the clean route first, then the shortest, which the stock plan took
  auto laid = [&](int extra, NetPaths& out) {
    return laid_on(*route, extra, out) || laid_on(*shortest_route, extra, out) ||
           (sited_route && extra >= sited_excess && laid_on(*sited_route, extra, out));
  };
  // the clean route up to 4 steps longer is built as it is, and the plan
  // predicts the route as built
  int over = static_cast<int>(route->size()) - 1 - shortest;
  NetPaths detour;
  bool built = over > clock.extra ? laid_on(*route, over, detour) || laid_on(*shortest_route, clock.extra, detour)
                                  : laid(clock.extra, detour);
  if (!built && sited_route && sited_excess > clock.extra && laid_on(*sited_route, sited_excess, detour)) {
    // the sited route's excess is the least detour of the next fit
    faults_.push_back(clock_name + ": the root route's detour of " + std::to_string(clock.extra) +
                      " steps leaves a repeater with no site, so it runs through gcells with sites, " +
                      std::to_string(sited_excess) + " steps over the shortest path");
    clock.min_extra = std::max(clock.min_extra, sited_excess);
    if (!last_round_) detour_capped_ = true;
  } else if (!built) {
    // The fit is made before the root cells stand, so it can ask for more
    // than the channel holds, or for a detour whose guides would let the
    // router cut it; the longest detour that is laid clean caps the next fit.
    // The halving starts from the clean route's excess when that is laid.
    int low = 0, high = clock.extra;
    NetPaths trial;
    if (clean && excess > 0 && excess < high && laid_on(*clean, excess, trial)) low = excess;
    if (sited_route && sited_excess > low && sited_excess < high && laid_on(*sited_route, sited_excess, trial))
      low = sited_excess;
    while (high - low > 2) {
      int middle = (low + high) / 4 * 2;
      (laid(middle, trial) ? low : high) = middle;
    }
    clock.max_extra = low;
    detour_capped_ = true;
    faults_.push_back(clock_name + ": no room for the root route's detour of " + std::to_string(clock.extra) +
                      " steps, " + std::to_string(low) + " fit");
    // the cap is built, so the last round keeps the detour that fits
    bool done = low == excess && clean && laid_on(*clean, low, detour);
    // a shortest path never has legs side by side, the clean route can
    if (!done && !laid(low, detour) && !laid(0, detour))
      detour.branches.assign(1, legs_apart(*route) ? *route : *shortest_route);
  }
  clock.extra = static_cast<int>(detour.branches.front().size()) - 1 - shortest;
  route = detour.branches.front();
  const LevelDesign& design = route_design(clock, clock.extra);
  int steps = static_cast<int>(route->size()) - 1;
  std::string driver = names.back();
  std::string net = name(clock_name, "root_route");
  size_t start = 0;
  for (int j = 1; j <= design.repeaters; ++j) {
    size_t cut = std::min<size_t>(std::lround(double(j) * steps / (design.repeaters + 1)), route->size() - 1);
    std::string repeater = name(clock_name, "root_rep" + std::to_string(j));
    std::optional<Point> site = place(design.cell, (*route)[cut]);
    if (!site) site = place_near(design.cell, graph_.centre((*route)[cut]), 3 * pitch_);
    if (!site) {
      faults_.push_back(repeater + ": no legal site on the root route");
      return false;
    }
    add_node(clock_name, repeater, 0, design.cell, *site, driver);
    std::vector<Gcell> piece(route->begin() + start, route->begin() + cut + 1);
    add_branch(clock_name, 0, net, driver, repeater, driver_pin(driver), load_pin(repeater), piece);
    driver = repeater;
    net = repeater + "_net";
    start = cut;
  }
  std::vector<Gcell> piece(route->begin() + start, route->end());
  add_branch(clock_name, 0, net, driver, clock.top, driver_pin(driver), load_pin(clock.top), piece);
  node(clock.top)->parent = driver;
  result_.levels.push_back({clock_name, 0, "root", clock.root_cells.front(), clock.route + clock.extra * pitch_, 1});

  // The guide step replaces the root net's guides, so they must reach every
  // load that stays on it; the net is left to the router when one cannot
  std::vector<std::pair<std::string, std::pair<Point, std::optional<Gcell>>>> stays;
  for (const Tap& tap : problem_.taps)
    if (tap.clock == clock_name) stays.push_back({port_name(tap.instance, tap.pin), {tap.position, nearest_free(graph_.gcell_at(tap.position))}});
  for (const UnbalancedPath& path : result_.unbalanced)
    if (path.clock == clock_name && path.reason != "top_register" && path.reason != "final_out_of_range")
      for (const Sink& sink : problem_.sinks)
        if (port_name(sink.instance, sink.pin) == path.port)
          stays.push_back({path.port, {sink.pin_position, graph_.access_gcell(sink.pin_position, sink.side)}});
  bool guided = true;
  for (const auto& [load, where] : stays) {
    std::optional<std::vector<Gcell>> path;
    if (where.second) path = graph_.route(clock.root_gcell, *where.second);
    if (!path) {
      guided = false;
      path = std::vector<Gcell>{};
    }
    add_branch(clock_name, 0, clock.clock->root_net, "-", load, clock.clock->root, where.first, *path);
  }
  if (!guided) {
    say(clock.clock->root_net + ": a load that stays on the root net is unreachable, its guides are left to the router");
    for (size_t i = 0; i < result_.branches.size(); ++i)
      if (result_.branches[i].net == clock.clock->root_net) paths_[i].clear();
  }
  return true;
}

bool Planner::build_final(ClockPlan& clock, PortPlan& port) {
  const std::string& clock_name = clock.clock->name;
  size_t nodes = result_.nodes.size(), branches = result_.branches.size();
  std::string previous = port.leaf;
  Gcell previous_gcell = pin_gcell(driver_pin(port.leaf));
  std::string port_net = name(clock_name, "port" + std::to_string(port.number));
  auto fail = [&]() {
    rollback(nodes, branches, result_.levels.size());
    if (port.tail_gcell && !port.tail_reserved) port.tail_reserved = place(strongest_, *port.tail_gcell);
    if (port.middle_gcell && !port.middle_reserved) port.middle_reserved = place(strongest_, *port.middle_gcell);
    return false;
  };
  // The guides must leave the router no way round a detour, even with a
  // pin a gcell off its planned gcell
  auto clear_of_pins = [&](const std::vector<Gcell>& path, const std::vector<Gcell>& pins) {
    int steps = static_cast<int>(path.size()) - 1;
    return !pin_clearance_ || steps - guided_steps(path, pins) <= 0.05 * steps;
  };
  auto stretched = [&](Gcell from, Gcell to, int steps, std::vector<Gcell> pins) -> std::optional<std::vector<Gcell>> {
    if (!pin_clearance_) pins.clear();
    auto path = graph_.route(from, to);
    if (!path) return std::nullopt;
    int shortest = static_cast<int>(path->size()) - 1;
    if ((steps - shortest) % 2) ++steps;
    path = clear_route(from, to, steps);
    shortest = static_cast<int>(path->size()) - 1;
    if ((steps - shortest) % 2) ++steps;
    NetPaths wire;
    wire.branches.push_back(*path);
    if (!stretch(graph_, wire, 0, from, std::max(steps, shortest), {}, pins, &trunk_runs(true))) return std::nullopt;
    if (!clear_of_pins(wire.branches.front(), pins)) return std::nullopt;
    return wire.branches.front();
  };

  // second cell apart from the leaf, with a wire of its own on each side
  if (port.option.middle_steps >= 0) {
    release_tail(port);
    const std::string cells[2] = {port.leaf + "_mid", port.leaf + "_tail"};
    const Gcell gcells[2] = {*port.middle_gcell, *port.tail_gcell};
    const int steps[2] = {port.option.middle_steps, port.option.wire_steps};
    for (int j = 0; j < 2; ++j) {
      auto site = place(port.option.cells[j], gcells[j]);
      if (!site) return fail();
      add_node(clock_name, cells[j], clock.final_level, port.option.cells[j], *site, previous);
      std::vector<Gcell> pins = footprint(previous);
      for (const Gcell& cell : footprint(cells[j])) pins.push_back(cell);
      auto path = stretched(previous_gcell, gcells[j], steps[j], pins);
      if (!path) return fail();
      add_branch(clock_name, clock.final_level, port_net + "_link" + std::to_string(j + 1), previous, cells[j],
                 driver_pin(previous), load_pin(cells[j]), *path);
      previous = cells[j];
      previous_gcell = pin_gcell(driver_pin(cells[j]));
    }
    auto path = graph_.route(previous_gcell, port.access);
    if (!path) return fail();
    add_branch(clock_name, clock.final_level, port_net, previous, port.name, driver_pin(previous), port.sink->pin_position,
               *path);
    return true;
  }

  // the cells ahead of the chosen wire sit in the leaf's gcell, so the
  // wire's steps are counted from there
  release_tail(port);
  size_t near = port.option.tail ? port.option.cells.size() - 1 : port.option.cells.size();
  for (size_t j = 0; j < port.option.cells.size(); ++j) {
    const std::string& master = port.option.cells[j];
    bool tail = j == near;
    std::string cell = port.leaf + (tail ? "_tail" : "_f" + std::to_string(j + 1));
    std::optional<Point> site = tail ? place(master, *port.tail_gcell) : place_final(master, port.leaf_gcell);
    if (!site) return fail();
    add_node(clock_name, cell, clock.final_level, master, *site, previous);
    Gcell here = pin_gcell(load_pin(cell));
    auto path = graph_.route(previous_gcell, here);
    if (!path) return fail();
    if (tail) {
      int want = port.option.wire_steps;
      int shortest = static_cast<int>(path->size()) - 1;
      if ((want - shortest) % 2) ++want;
      path = clear_route(previous_gcell, here, want);
      shortest = static_cast<int>(path->size()) - 1;
      NetPaths wire;
      wire.branches.push_back(*path);
      std::vector<Gcell> pins = pin_clearance_ ? footprint(previous) : std::vector<Gcell>{};
      if (pin_clearance_)
        for (const Gcell& each : footprint(cell)) pins.push_back(each);
      if (!stretch(graph_, wire, 0, previous_gcell, std::max(want, shortest), {}, pins, &trunk_runs(true)))
        return fail();
      path = wire.branches.front();
      if (!clear_of_pins(*path, pins)) return fail();
    }
    add_branch(clock_name, clock.final_level, port_net + "_link" + std::to_string(j + 1), previous, cell,
               driver_pin(previous), load_pin(cell), *path);
    previous = cell;
    previous_gcell = pin_gcell(driver_pin(cell));
  }

  auto path = graph_.route(previous_gcell, port.access);
  if (!path) return fail();
  if (!port.option.tail) {
    int shortest = static_cast<int>(path->size()) - 1;
    int want = port.option.wire_steps;
    if ((want - shortest) % 2) ++want;
    path = clear_route(previous_gcell, port.access, want);
    shortest = static_cast<int>(path->size()) - 1;
    NetPaths wire;
    wire.branches.push_back(*path);
    std::vector<Gcell> pins = pin_clearance_ ? footprint(previous) : std::vector<Gcell>{};
    if (!stretch(graph_, wire, 0, previous_gcell, std::max(want, shortest), {}, pins, &trunk_runs(true)))
      return fail();
    path = wire.branches.front();
    if (!clear_of_pins(*path, pins)) return fail();
  }
  add_branch(clock_name, clock.final_level, port_net, previous, port.name, driver_pin(previous), port.sink->pin_position,
             *path);
  return true;
}

// Gcell steps of a net's planned wire: the pieces between gcell centres
int Planner::planned_steps(const std::string& net) const {
  auto centred = [&](Point point) {
    double column = (point.x - problem_.die.x0) / pitch_ - 0.5, row = (point.y - problem_.die.y0) / pitch_ - 0.5;
    return std::fabs(column - std::round(column)) < 1e-6 && std::fabs(row - std::round(row)) < 1e-6;
  };
  double length = 0;
  for (const PlanSegment& segment : result_.segments)
    if (segment.net == net && centred(segment.from) && centred(segment.to))
      length += std::fabs(segment.to.x - segment.from.x) + std::fabs(segment.to.y - segment.from.y);
  return static_cast<int>(std::lround(length / pitch_));
}

void Planner::rollback(size_t nodes, size_t branches, size_t levels) {
  for (size_t i = nodes; i < result_.nodes.size(); ++i) {
    const PlanNode& each = result_.nodes[i];
    sites_.release(each.position, reserve_width_, cell_info(each.cell).height);
    node_index_.erase(each.name);
  }
  result_.nodes.resize(nodes);
  result_.branches.resize(branches);
  paths_.resize(branches);
  from_pins_.resize(branches);
  to_pins_.resize(branches);
  result_.levels.resize(levels);
}

void Planner::drop(const std::set<std::string>& names) {
  std::vector<PlanNode> nodes;
  for (const PlanNode& each : result_.nodes) {
    if (names.count(each.name))
      sites_.release(each.position, reserve_width_, cell_info(each.cell).height);
    else
      nodes.push_back(each);
  }
  result_.nodes = nodes;
  node_index_.clear();
  for (size_t i = 0; i < result_.nodes.size(); ++i) node_index_[result_.nodes[i].name] = i;
  Plan kept = result_;
  kept.branches.clear();
  std::vector<std::vector<Gcell>> kept_paths;
  std::vector<Point> kept_from, kept_to;
  for (size_t i = 0; i < result_.branches.size(); ++i) {
    const PlanBranch& branch = result_.branches[i];
    if (names.count(branch.driver) || names.count(branch.load)) continue;
    kept.branches.push_back(branch);
    kept_paths.push_back(paths_[i]);
    kept_from.push_back(from_pins_[i]);
    kept_to.push_back(to_pins_[i]);
  }
  result_.branches = kept.branches;
  paths_ = kept_paths;
  from_pins_ = kept_from;
  to_pins_ = kept_to;
}

// A final stage built with another option than fitted moves its port. The
// options that failed are then kept as unbuildable and the root and final
// stages are fitted and built again, twice at most, and the build whose worst
// port lies nearest the target is kept.
void Planner::build_all(std::vector<ClockPlan>& clocks, bool refitting) {
  struct State {
    Plan result;
    std::vector<std::vector<Gcell>> paths;
    std::vector<Point> from_pins, to_pins;
    std::map<std::string, size_t> node_index;
    std::vector<std::string> faults;
    SiteMap sites;
    std::vector<double> target, window_low, window_high, window_width;
    std::map<std::string, OptionTable> tables;
    Cone cone;
    bool roots_changed, detour_capped;
    std::vector<unsigned char> runs;
    size_t runs_fingerprint;
    std::vector<RootLoads> root_loads;
    std::map<std::string, std::string> moved;
    std::vector<std::string> root_lines;
    std::vector<ClockPlan> clocks;
  };
  auto save = [&]() {
    return State{result_, paths_, from_pins_, to_pins_, node_index_, faults_, sites_, target_, window_low_,
                 window_high_, window_width_, tables_, cone_, roots_changed_, detour_capped_, runs_,
                 runs_fingerprint_, root_loads_, moved_, root_lines_, clocks};
  };
  auto restore = [&](const State& state) {
    result_ = state.result;
    paths_ = state.paths;
    from_pins_ = state.from_pins;
    to_pins_ = state.to_pins;
    node_index_ = state.node_index;
    faults_ = state.faults;
    sites_ = state.sites;
    target_ = state.target;
    window_low_ = state.window_low;
    window_high_ = state.window_high;
    window_width_ = state.window_width;
    tables_ = state.tables;
    cone_ = state.cone;
    roots_changed_ = state.roots_changed;
    detour_capped_ = state.detour_capped;
    runs_ = state.runs;
    runs_fingerprint_ = state.runs_fingerprint;
    root_loads_ = state.root_loads;
    moved_ = state.moved;
    root_lines_ = state.root_lines;
    clocks = state.clocks;
  };

  unbuildable_.clear();
  moved_.clear();
  const State start = save();
  std::optional<State> best;
  double best_distance = infinity;
  int builds = 0, kept = 0;
  for (int build = 0; build < 3; ++build) {
    if (build > 0) restore(start);
    build_once(clocks, refitting);
    ++builds;
    double distance = build_distance(clocks);
    if (distance < best_distance - 1e-9) {
      best_distance = distance;
      kept = builds;
      if (build < 2 && !moved_.empty()) best = save();
      else best.reset();
    }
    say("fit: build " + std::to_string(builds) + " moved " + std::to_string(moved_.size()) +
        " ports off their fitted stages, worst port " + fixed(distance) + " ps from the target");
    if (moved_.empty()) break;
  }
  if (builds > 1) say("fit: build " + std::to_string(kept) + " of " + std::to_string(builds) + " kept");
  if (best) {
    restore(*best);
    for (const std::string& line : root_lines_) say(line);
  }
}

bool Planner::unbuildable(const PortPlan& port, const FinalOption& option) const {
  auto found = unbuildable_.find(port.name);
  return found != unbuildable_.end() &&
         std::find(found->second.begin(), found->second.end(), option) != found->second.end();
}

// Largest distance of any built port from the target, over every scenario
double Planner::build_distance(const std::vector<ClockPlan>& clocks) const {
  PlanIndex index(result_);
  double worst = 0;
  if (target_.size() != scenarios_) return worst;
  for (const ClockPlan& clock : clocks)
    for (const PortPlan& port : clock.ports) {
      std::vector<PathStage> stages = timer_.path(index, clock.clock->name, port.name);
      if (stages.empty()) continue;
      for (size_t s = 0; s < scenarios_; ++s) {
        PortTiming timing = timer_.time(stages, index, clock.clock->name, s / corners_, s % corners_);
        double latency = timing.arrival + timer_.midrange(port.name, s % corners_) +
                         (port.error.empty() ? 0 : port.error[s]);
        worst = std::max(worst, std::fabs(latency - target_[s]));
      }
    }
  return worst;
}

void Planner::build_once(std::vector<ClockPlan>& clocks, bool refitting) {
  // A root route whose detour has no room is capped at what fits, and the
  // root stages are fitted and built again
  size_t nodes = result_.nodes.size(), branches = result_.branches.size(), levels = result_.levels.size();
  size_t faults = faults_.size();
  const std::vector<ClockPlan> unbuilt = clocks;
  for (int round = 0; round < 3; ++round) {
    detour_capped_ = false;
    last_round_ = round == 2;
    fit_roots(clocks, refitting);
    bool every = true;
    for (ClockPlan& clock : clocks) {
      size_t clock_nodes = result_.nodes.size(), clock_branches = result_.branches.size();
      size_t clock_levels = result_.levels.size();
      if (build_root(clock)) continue;
      every = false;
      rollback(clock_nodes, clock_branches, clock_levels);
    }
    if (!detour_capped_ || !every || round == 2) break;
    rollback(nodes, branches, levels);
    faults_.resize(faults);
    std::vector<ClockPlan> again = unbuilt;
    for (size_t k = 0; k < clocks.size(); ++k) {
      again[k].max_extra = clocks[k].max_extra;
      again[k].min_extra = clocks[k].min_extra;
    }
    clocks = again;
  }
  std::vector<ClockPlan> built;
  for (ClockPlan& clock : clocks) {
    if (node(name(clock.clock->name, "root0")) != nullptr) {
      built.push_back(clock);
      continue;
    }
    std::set<std::string> names;
    for (const PlanNode& each : result_.nodes)
      if (each.clock == clock.clock->name) names.insert(each.name);
    drop(names);
    result_.levels.erase(std::remove_if(result_.levels.begin(), result_.levels.end(),
                                        [&](const PlanLevel& level) { return level.clock == clock.clock->name; }),
                         result_.levels.end());
    for (const PortPlan& port : clock.ports)
      unbalanced(clock.clock->name, port.name, "no_site", faults_.empty() ? "root stage" : faults_.back());
  }
  clocks = built;

  fit_finals(clocks, refitting);
  for (ClockPlan& clock : clocks) {
    std::vector<PortPlan> kept;
    for (PortPlan& port : clock.ports) {
      const OptionTable& table = tables_[port.name];
      bool done = false;
      // A stage whose detours cannot keep clear of the pins' gcells is built
      // without that margin as a last resort, and guide then checks it
      FinalOption first = port.option;
      std::vector<FinalOption> failed;
      std::vector<double> low = window_low_, high = window_high_;
      for (int relaxed = 0; relaxed < 3 && !done; ++relaxed) {
        // A port that no stage inside the slew window can reach is built
        // outside it, which costs slew matching, not the port's balance
        if (relaxed == 2) {
          window_low_.clear();
          window_high_.clear();
        }
        pin_clearance_ = relaxed != 1;
        port.refused.clear();
        port.option = first;
        for (int attempt = 0; attempt < 64 && !table.options.empty(); ++attempt) {
          if (build_final(clock, port)) {
            done = true;
            break;
          }
          for (size_t i = 0; i < table.options.size(); ++i)
            if (table.options[i] == port.option) port.refused.insert(i);
          if (std::find(failed.begin(), failed.end(), port.option) == failed.end()) failed.push_back(port.option);
          size_t pick = choose(port, table, refitting);
          if (pick >= table.options.size()) break;
          port.option = table.options[pick];
        }
        if (done && relaxed == 1) faults_.push_back(port.name + ": final stage detours come within a gcell of its pins");
        if (done && relaxed == 2) faults_.push_back(port.name + ": final stage built outside the port slew window");
      }
      // Last, the stages whose wires all take their shortest paths, least
      // error first, which the tries can rank past their attempts
      if (!done) {
        std::vector<std::pair<double, size_t>> plain;
        for (size_t i = 0; i < table.options.size(); ++i) {
          const FinalOption& each = table.options[i];
          bool shortest = each.middle_steps >= 0 ? each.middle_steps == port.middle_in && each.wire_steps == port.middle_out
                          : each.tail        ? each.wire_steps == port.tail_min
                                             : each.wire_steps == port.min_steps;
          if (!shortest) continue;
          double worst = 0;
          for (size_t s = 0; s < scenarios_; ++s) worst = std::max(worst, std::fabs(table.latency[i][s] - target_[s]));
          plain.push_back({worst, i});
        }
        std::stable_sort(plain.begin(), plain.end());
        for (const auto& [worst, i] : plain) {
          port.option = table.options[i];
          if (build_final(clock, port)) {
            done = true;
            faults_.push_back(port.name + ": final stage built with its wires on their shortest paths");
            break;
          }
        }
      }
      window_low_ = low;
      window_high_ = high;
      pin_clearance_ = true;
      release_tail(port);

      // a port built more than 0.5 ps further from the target than fitted
      // has moved, and its failed options are not fitted again
      if (done && !(port.option == first)) {
        auto distance = [&](const FinalOption& option) {
          for (size_t i = 0; i < table.options.size(); ++i)
            if (table.options[i] == option) {
              double worst = 0;
              for (size_t s = 0; s < scenarios_; ++s)
                worst = std::max(worst, std::fabs(table.latency[i][s] - target_[s]));
              return worst;
            }
          return infinity;
        };
        double fitted = distance(first), built = distance(port.option);
        if (built > fitted + moved_threshold && fitted < infinity) {
          std::string text = port.name + ": final stage built " + fixed(built, 1) + " ps from the target, " +
                             fixed(fitted, 1) + " ps as fitted";
          faults_.push_back(text);
          moved_[port.name] = text;
          for (const FinalOption& option : failed)
            if (!(option == port.option) && !unbuildable(port, option)) unbuildable_[port.name].push_back(option);
        }
      }
      if (!done) {
        // A refit that dropped a stage would leave the port on the root net,
        // far worse than the stage it has, so the present stage is put back
        // as it was routed
        if (refitting && !port.present_branches.empty()) {
          for (const PlanNode& each : port.present_nodes) {
            add_node(each.clock, each.name, each.level, each.cell, each.position, each.parent);
            sites_.occupy(each.position, reserve_width_, cell_info(each.cell).height);
          }
          for (const PlanBranch& each : port.present_branches) {
            result_.branches.push_back(each);
            paths_.push_back({});
            from_pins_.push_back({});
            to_pins_.push_back({});
          }
          port.option = *port.present;
          faults_.push_back(port.name + ": no new final stage could be built, the present one is kept");
          kept.push_back(port);
          continue;
        }
        if (refitting)
          throw std::runtime_error("refit cannot rebuild the final stage of " + port.name +
                                   " at its present cells; no delta written");
        unbalanced(clock.clock->name, port.name, "no_site", "no room for the final stage near the port");
        std::set<std::string> leaf{port.leaf};
        drop(leaf);
        continue;
      }
      kept.push_back(port);
    }
    clock.ports = kept;
  }
}

// Predictions, targets and segments

void Planner::finish(std::vector<ClockPlan>& clocks) {
  refresh_lengths(0);

  // final level records and ports out of the target's reach
  std::vector<double> bar(corners_, 0);
  for (const SinkArc& arc : problem_.sink_arcs)
    for (size_t c = 0; c < corners_; ++c)
      if (arc.corner == problem_.corners[c]) bar[c] = std::max(bar[c], arc.skew());
  for (ClockPlan& clock : clocks) {
    double longest = 0;
    for (const PlanBranch& branch : result_.branches)
      if (branch.clock == clock.clock->name && branch.level == clock.final_level && !node_index_.count(branch.load))
        longest = std::max(longest, branch.length);
    result_.levels.push_back({clock.clock->name, clock.final_level, "final", strongest_, longest, 1});
  }

  // predictions from the plan as built
  PlanIndex index(result_);
  std::set<std::string> left;
  for (const UnbalancedPath& path : result_.unbalanced) left.insert(path.port);
  result_.predictions.clear();
  std::map<std::string, std::vector<double>> latency, measured_error;
  for (const ClockPlan& clock : clocks)
    for (const PortPlan& port : clock.ports)
      if (!port.error.empty()) measured_error[port.name] = port.error;
  for (const Sink& sink : problem_.sinks) {
    std::string port = port_name(sink.instance, sink.pin);
    std::vector<PathStage> stages = timer_.path(index, sink.clock, port);
    for (size_t s = 0; s < scenarios_; ++s) {
      size_t mode = s / corners_, corner = s % corners_;
      PortTiming timing;
      if (!stages.empty()) {
        timing = timer_.time(stages, index, sink.clock, mode, corner);
        if (timing.outside_table && !left.count(port)) faults_.push_back(port + ": path timed outside the stage table");
      } else {
        auto [root_arrival, root_slew] = timer_.root_loaded(sink.clock, mode, corner, timer_.root_loads(index, corner));
        const Clock* clock = nullptr;
        for (const Clock& each : problem_.clocks)
          if (each.name == sink.clock) clock = &each;
        double distance = std::fabs(clock->root.x - sink.pin_position.x) + std::fabs(clock->root.y - sink.pin_position.y);
        double delay = timer_.wire_delay(distance, timer_.load_capacitance(index, port, corner), corner);
        timing.arrival = root_arrival + delay;
        timing.slew = std::sqrt(root_slew * root_slew + 4.84 * delay * delay);
      }
      // a refit carries each port's measured error into its prediction
      auto error = measured_error.find(port);
      if (error != measured_error.end()) timing.arrival += error->second[s];
      double each = timing.arrival + timer_.midrange(port, corner);
      result_.predictions.push_back({sink.instance, sink.pin, problem_.modes[mode], problem_.corners[corner],
                                     timing.arrival, timing.slew, each});
      latency[port].push_back(each);
    }
  }

  // Loads past the second probe are timed along the probes' line, which
  // reads the roots downstream of that net early
  for (size_t corner = 0; corner < corners_; ++corner) {
    RootLoads loads = timer_.root_loads(index, corner);
    for (const Clock& clock : problem_.clocks)
      for (size_t mode = 0; mode < modes_; ++mode) {
        double second = timer_.second_probe(clock.name, mode, corner);
        if (second > 0 && loads[clock.name] > second + 1e-6)
          faults_.push_back("root net " + clock.root_net + " of " + clock.name + " carries " +
                            fixed(loads[clock.name]) + " fF in " + problem_.modes[mode] + " " +
                            problem_.corners[corner] + ", past the second probe load of " + fixed(second) +
                            " fF, so the roots that it moves are predicted early");
      }
  }

  // targets and the ports the final stage cannot bring to them
  result_.targets.clear();
  if (target_.size() == scenarios_)
    for (size_t s = 0; s < scenarios_; ++s)
      result_.targets.push_back({problem_.modes[s / corners_], problem_.corners[s % corners_], target_[s]});
  result_.unbalanced.erase(std::remove_if(result_.unbalanced.begin(), result_.unbalanced.end(),
                                          [](const UnbalancedPath& path) { return path.reason == "final_out_of_range"; }),
                           result_.unbalanced.end());
  std::set<std::string> listed;
  for (const UnbalancedPath& path : result_.unbalanced) listed.insert(path.port);
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      if (target_.size() != scenarios_ || listed.count(port.name)) continue;
      double worst = 0;
      size_t at = 0;
      for (size_t s = 0; s < scenarios_; ++s) {
        double error = std::fabs(latency[port.name][s] - target_[s]);
        if (error > worst) worst = error, at = s;
      }
      double allowed = std::max(1.0, bar[at % corners_] / 4);
      if (worst > allowed)
        unbalanced(clock.clock->name, port.name, "final_out_of_range",
                   fixed(worst) + " ps from the target in " + problem_.modes[at / corners_] + " " +
                       problem_.corners[at % corners_] + ", limit " + fixed(allowed) + " ps" +
                       (moved_.count(port.name) ? ", built with another option than fitted" : ""));
    }
  check_ceilings();
  clear_pin_legs();
  write_segments();
}

// Gcells that a branch's wire passes from its driver pin to its load pin, in
// order, with any loop through a gcell cut out as the router's guides would
static std::vector<Gcell> wire_gcells(const ChannelGraph& graph, const std::vector<Point>& points) {
  std::vector<Gcell> cells;
  auto visit = [&](Gcell cell) {
    for (size_t k = 0; k < cells.size(); ++k)
      if (cells[k] == cell) {
        cells.resize(k + 1);
        return;
      }
    cells.push_back(cell);
  };
  for (size_t k = 0; k < points.size(); ++k) {
    Gcell to = graph.gcell_at(points[k]);
    if (cells.empty()) {
      visit(to);
      continue;
    }
    Gcell at = cells.back();
    while (!(at == to)) {
      if (at.column != to.column) at.column += at.column < to.column ? 1 : -1;
      else at.row += at.row < to.row ? 1 : -1;
      visit(at);
    }
  }
  return cells;
}

static bool legs_beside(const std::vector<Gcell>& cells) {
  std::map<std::pair<int, int>, size_t> index;
  for (size_t k = 0; k < cells.size(); ++k) index[{cells[k].column, cells[k].row}] = k;
  for (size_t k = 0; k < cells.size(); ++k)
    for (int heading = 0; heading < 4; ++heading) {
      auto found = index.find({cells[k].column + (heading == 0) - (heading == 2), cells[k].row + (heading == 1) - (heading == 3)});
      if (found != index.end() && (found->second > k + 1 || found->second + 1 < k)) return true;
    }
  return false;
}

// Lays a branch's detours again when its wire runs beside the pin of its own
// driver or load. The pins can lie a gcell off the path's ends once the cells
// are placed, and the router would join the two legs there. Only a branch
// that is the one branch of its net is laid again, so that no sibling moves.
// Final-stage wires are left to trim, which times them as routed
void Planner::clear_pin_legs() {
  std::map<std::string, int> branches_of;
  for (const PlanBranch& branch : result_.branches) ++branches_of[branch.net];
  std::set<std::pair<std::string, int>> final_levels;
  for (const PlanLevel& level : result_.levels)
    if (level.kind == "final") final_levels.insert({level.clock, level.index});
  for (size_t i = 0; i < result_.branches.size(); ++i) {
    PlanBranch& branch = result_.branches[i];
    const std::vector<Gcell> path = paths_[i];
    if (path.size() < 2 || branch.driver == "-" || final_levels.count({branch.clock, branch.level})) continue;
    Point from = from_pins_[i], to = to_pins_[i];
    if (!legs_beside(wire_gcells(graph_, wire_points(graph_, from, to, path, leaving(i))))) continue;
    if (branches_of[branch.net] > 1) {
      say("warning: " + branch.net + ": a leg runs beside the pin of its driver or load, which the router may join");
      continue;
    }

    // keep the new way off each pin that lies off the path's ends
    std::vector<Gcell> pins{graph_.gcell_at(from), graph_.gcell_at(to)};
    std::vector<Gcell> blocked;
    for (const Gcell& pin : pins) {
      if (pin == path.front() || pin == path.back()) continue;
      for (int heading = 0; heading < 5; ++heading) {
        Gcell cell{pin.column + (heading == 1) - (heading == 3), pin.row + (heading == 2) - (heading == 4)};
        if (!(cell == path.front()) && !(cell == path.back())) blocked.push_back(cell);
      }
    }
    auto base = graph_.route(path.front(), path.back(), blocked);
    auto longer = base ? lengthen(graph_, *base, static_cast<int>(path.size()) - 1, 0, pins) : std::nullopt;
    if (longer) {
      paths_[i] = *longer;
      if (!legs_beside(wire_gcells(graph_, wire_points(graph_, from, to, *longer, leaving(i))))) {
        branch.length = wire_length(from, to, *longer, leaving(i));
        say(branch.net + ": detours laid again clear of its pins");
        continue;
      }
      paths_[i] = path;
    }
    faults_.push_back(branch.net + ": a leg runs beside the pin of its driver or load, which the router may join");
  }
}

void Planner::write_segments() {
  const auto& wires = models_.front().table().wires;
  std::string horizontal = wires.front().layer;
  std::string vertical = wires.size() > 1 ? wires[1].layer : horizontal;

  // keep the segments of nets that were not rebuilt
  std::set<std::string> rebuilt, present;
  for (size_t i = 0; i < result_.branches.size(); ++i) {
    present.insert(result_.branches[i].net);
    if (!paths_[i].empty() || from_pins_[i].x != 0 || to_pins_[i].x != 0) rebuilt.insert(result_.branches[i].net);
  }
  std::vector<PlanSegment> segments;
  std::set<std::string> seen;
  for (const PlanSegment& segment : result_.segments)
    if (present.count(segment.net) && !rebuilt.count(segment.net)) segments.push_back(segment);

  auto add = [&](const std::string& net, const std::string& layer, Point from, Point to) {
    if (std::fabs(from.x - to.x) < 1e-9 && std::fabs(from.y - to.y) < 1e-9) return;
    if (from.x > to.x + 1e-9 || (std::fabs(from.x - to.x) < 1e-9 && from.y > to.y)) std::swap(from, to);
    std::string key = net + " " + layer + " " + fixed(from.x) + " " + fixed(from.y) + " " + fixed(to.x) + " " + fixed(to.y);
    if (!seen.insert(key).second) return;
    segments.push_back({net, layer, from, to});
  };
  for (size_t i = 0; i < result_.branches.size(); ++i) {
    if (paths_[i].empty()) continue;
    const std::string& net = result_.branches[i].net;
    std::vector<Point> points = wire_points(graph_, from_pins_[i], to_pins_[i], paths_[i], leaving(i));
    for (size_t k = 1; k < points.size(); ++k)
      add(net, std::fabs(points[k].y - points[k - 1].y) < 1e-9 ? horizontal : vertical, points[k - 1], points[k]);
  }
  result_.segments = segments;
}

// Insertion ceiling

// A configured ceiling replaces the ports' own in its mode and corner; a
// refit takes a port's measured ceiling in place of the problem's
void Planner::set_ceilings(const std::vector<PortCeiling>& measured) {
  latest_.clear();
  for (const std::vector<PortCeiling>* list : {&problem_.port_ceilings, &measured})
    for (const PortCeiling& ceiling : *list)
      latest_[port_name(ceiling.instance, ceiling.pin) + " " + ceiling.mode + " " + ceiling.corner] = ceiling;
  ceiling_.assign(scenarios_, infinity);
  ceiling_setter_.assign(scenarios_, "");
  configured_.assign(scenarios_, infinity);
  for (size_t s = 0; s < scenarios_; ++s) {
    const std::string& mode = problem_.modes[s / corners_];
    const std::string& corner = problem_.corners[s % corners_];
    for (const LatencyCeiling& ceiling : problem_.latency_ceilings)
      if (ceiling.mode == mode && ceiling.corner == corner) configured_[s] = ceiling.latency;
    if (configured_[s] < infinity) {
      ceiling_[s] = configured_[s];
      ceiling_setter_[s] = "config";
      continue;
    }
    for (const Sink& sink : problem_.sinks) {
      std::string port = port_name(sink.instance, sink.pin);
      auto found = latest_.find(port + " " + mode + " " + corner);
      if (found == latest_.end()) continue;
      double latency = found->second.arrival + timer_.midrange(port, s % corners_);
      if (latency < ceiling_[s]) ceiling_[s] = latency, ceiling_setter_[s] = port;
    }
  }
}

double Planner::corner_limit(size_t corner) const {
  double bar = 0;
  for (const SinkArc& arc : problem_.sink_arcs)
    if (arc.corner == problem_.corners[corner]) bar = std::max(bar, arc.skew());
  return std::max(1.0, bar / 4);
}

// A raised target keeps the corner's limit below every ceiling, since a port
// may end that far from it unlisted
bool Planner::below_ceiling(const std::vector<double>& target) const {
  for (size_t s = 0; s < ceiling_.size() && s < target.size(); ++s)
    if (ceiling_[s] < infinity && target[s] > ceiling_[s] - corner_limit(s % corners_) + 1e-9) return false;
  return true;
}

double Planner::excess(const std::string& port, size_t scenario, double arrival, double latency) const {
  if (configured_[scenario] < infinity) return std::max(0.0, latency - configured_[scenario]);
  auto found = latest_.find(port + " " + problem_.modes[scenario / corners_] + " " + problem_.corners[scenario % corners_]);
  if (found == latest_.end()) return 0;
  return std::max(0.0, arrival - found->second.arrival);
}

void Planner::check_ceilings() {
  result_.ceilings.clear();
  std::map<std::string, std::vector<const Prediction*>> by_scenario;
  for (const Prediction& prediction : result_.predictions)
    by_scenario[prediction.mode + " " + prediction.corner].push_back(&prediction);
  for (size_t s = 0; s < scenarios_; ++s) {
    if (ceiling_[s] == infinity) continue;
    const std::string& mode = problem_.modes[s / corners_];
    const std::string& corner = problem_.corners[s % corners_];
    bool met = true;
    for (const Prediction* prediction : by_scenario[mode + " " + corner]) {
      std::string port = port_name(prediction->instance, prediction->pin);
      double over = excess(port, s, prediction->arrival, prediction->latency);
      if (over <= 0) continue;
      met = false;
      auto found = latest_.find(port + " " + mode + " " + corner);
      std::string setter = configured_[s] < infinity ? "config" : found->second.chip_port;
      faults_.push_back(port + " arrives " + fixed(over, 1) + " ps after its ceiling in " + mode + " " + corner +
                        " (" + setter + ")");
    }
    result_.ceilings.push_back({mode, corner, ceiling_[s], ceiling_setter_[s], met});
  }
}

// Plan and refit

PlanResult Planner::plan() {
  set_ceilings({});
  say("plan: " + std::to_string(problem_.clocks.size()) + " clocks, " + std::to_string(problem_.sinks.size()) +
      " ports, channel graph " + std::to_string(graph_.columns()) + " x " + std::to_string(graph_.rows()) + " gcells");
  std::vector<ClockPlan> clocks;
  for (const Clock& clock : problem_.clocks) {
    ClockPlan plan;
    plan.clock = &clock;
    classify(plan);
    if (plan.ports.empty()) continue;
    size_t nodes = result_.nodes.size(), branches = result_.branches.size(), levels = result_.levels.size();
    failure_reason_ = "no_site";
    size_t faults = faults_.size();
    bool built = place_leaves(plan);
    if (built) built = build_tree(plan);
    if (!built) {
      std::string detail = faults_.size() > faults ? faults_.back() : "no legal site for the trunk";
      for (const PortPlan& port : plan.ports) unbalanced(clock.name, port.name, failure_reason_, detail);
      rollback(nodes, branches, levels);
      continue;
    }
    plan.built = true;
    say(clock.name + ": tree built, " + std::to_string(result_.nodes.size() - nodes) + " cells");
    clocks.push_back(plan);
  }

  build_all(clocks, false);
  finish(clocks);
  for (const std::string& fault : faults_) say("warning: " + fault);
  PlanResult out;
  out.plan = result_;
  std::map<std::string, double> widths;
  for (const CellInfo& cell : models_.front().table().cells) widths[cell.master] = cell.width;
  out.changes = plan_changes(problem_, Plan{}, result_, options_, widths);
  return out;
}

PlanResult Planner::refit(const Plan& old_plan, const Measurements& measurements) {
  set_ceilings(measurements.port_ceilings);
  result_ = old_plan;
  result_.predictions.clear();
  paths_.assign(result_.branches.size(), {});
  from_pins_.assign(result_.branches.size(), {});
  to_pins_.assign(result_.branches.size(), {});
  node_index_.clear();
  for (size_t i = 0; i < result_.nodes.size(); ++i) {
    const PlanNode& each = result_.nodes[i];
    if (!models_.front().cell(each.cell)) throw std::invalid_argument("plan node " + each.name + " has unknown cell " + each.cell);
    node_index_[each.name] = i;
    sites_.occupy(each.position, reserve_width_, cell_info(each.cell).height);
  }
  // measured arrivals
  std::map<std::string, double> measured;
  for (const Measure& measure : measurements.measures)
    measured[port_name(measure.instance, measure.pin) + " " + measure.mode + " " + measure.corner] = measure.arrival;

  // recover every clock's ports, stages and errors from the plan
  PlanIndex index(old_plan);
  std::vector<ClockPlan> clocks;
  std::set<std::string> stale;
  std::set<std::string> left;
  for (const UnbalancedPath& path : old_plan.unbalanced)
    if (path.reason != "final_out_of_range") left.insert(path.port);
  for (const Clock& clock : problem_.clocks) {
    ClockPlan plan;
    plan.clock = &clock;
    auto root = nearest_free(graph_.gcell_at(clock.root));
    if (!root) continue;
    plan.root_gcell = *root;
    int final_level = -1;
    for (const PlanLevel& level : old_plan.levels)
      if (level.clock == clock.name && level.kind == "final") final_level = level.index;
    if (final_level < 0) continue;
    plan.final_level = final_level;

    for (const PlanBranch& branch : old_plan.branches) {
      if (branch.clock != clock.name || branch.level != final_level || index.nodes.count(branch.load)) continue;
      if (left.count(branch.load)) continue;
      PortPlan port;
      for (size_t i = 0; i < problem_.sinks.size(); ++i)
        if (port_name(problem_.sinks[i].instance, problem_.sinks[i].pin) == branch.load) {
          port.sink = &problem_.sinks[i];
          port.number = static_cast<int>(i);
        }
      if (!port.sink) throw std::invalid_argument("plan branch to unknown port " + branch.load);
      port.name = branch.load;
      auto access = graph_.access_gcell(port.sink->pin_position, port.sink->side);
      if (!access) throw std::invalid_argument("plan branch to blocked port " + branch.load);
      port.access = *access;

      std::vector<std::string> chain{branch.driver};
      while (true) {
        const PlanNode* parent = index.nodes.count(index.nodes.at(chain.back())->parent)
                                     ? index.nodes.at(index.nodes.at(chain.back())->parent)
                                     : nullptr;
        if (!parent || parent->level != final_level) break;
        chain.push_back(parent->name);
      }
      std::reverse(chain.begin(), chain.end());
      port.leaf = chain.front();
      port.leaf_gcell = graph_.gcell_at(pin_of(port.leaf));
      std::vector<int> steps = step_map(graph_, port.leaf_gcell);
      port.min_steps = steps[port.access.row * graph_.columns() + port.access.column];
      for (size_t j = 1; j < chain.size(); ++j) {
        port.option.cells.push_back(index.nodes.at(chain[j])->cell);
        stale.insert(chain[j]);
      }
      const std::string& last = chain.back();
      port.option.tail = chain.size() > 1 && last.size() > 5 && last.compare(last.size() - 5, 5, "_tail") == 0;
      bool split = chain.size() == 3 && chain[1] == port.leaf + "_mid";
      if (split) {
        Gcell middle = graph_.gcell_at(pin_of(chain[1]));
        auto in = graph_.route(port.leaf_gcell, middle);
        auto out = graph_.route(middle, graph_.gcell_at(pin_of(last)));
        if (!in || !out) throw std::invalid_argument("plan node " + chain[1] + " has no path to its neighbours");
        port.middle_gcell = middle;
        port.middle_in = static_cast<int>(in->size()) - 1;
        port.middle_out = static_cast<int>(out->size()) - 1;
        port.option.middle_steps = planned_steps(index.branch_to.at(chain[1])->net);
      }
      if (port.option.tail) {
        Gcell tail = graph_.gcell_at(pin_of(last));
        auto wire = graph_.route(tail, port.access);
        auto link = graph_.route(port.leaf_gcell, tail);
        if (!wire || !link) throw std::invalid_argument("plan node " + last + " has no path to its port");
        port.tail_gcell = tail;
        port.tail_wire = graph_.length(*wire) + stub(port.sink->pin_position, port.access);
        port.tail_min = static_cast<int>(link->size()) - 1;
        port.tail_max = port.tail_min + 2 * (max_wire_options - 1);
        port.option.wire_steps = planned_steps(index.branch_to.at(last)->net);
      } else {
        port.option.wire_steps = planned_steps(branch.net);
      }
      port.present = port.option;
      for (size_t j = 1; j < chain.size(); ++j) port.present_nodes.push_back(*index.nodes.at(chain[j]));
      for (const PlanBranch& each : old_plan.branches)
        if (each.clock == clock.name && each.level == final_level &&
            (each.load == port.name || std::find(chain.begin() + 1, chain.end(), each.load) != chain.end()))
          port.present_branches.push_back(each);

      // timing at the leaf through the root stage as built
      std::vector<PathStage> to_leaf = timer_.path(index, clock.name, port.leaf);
      for (size_t s = 0; s < scenarios_; ++s) {
        PortTiming timing = timer_.time(to_leaf, index, clock.name, s / corners_, s % corners_);
        port.built_arrival.push_back(timing.arrival);
        port.built_slew.push_back(timing.slew);
      }

      // measured minus predicted latency
      std::vector<PathStage> stages = timer_.path(index, clock.name, port.name);
      for (size_t s = 0; s < scenarios_; ++s) {
        std::string key = port.name + " " + problem_.modes[s / corners_] + " " + problem_.corners[s % corners_];
        auto found = measured.find(key);
        if (found == measured.end()) throw std::invalid_argument("no measurement of " + key);
        PortTiming timing = timer_.time(stages, index, clock.name, s / corners_, s % corners_);
        port.error.push_back(found->second - timing.arrival);
      }
      plan.ports.push_back(port);
    }
    if (plan.ports.empty()) continue;

    // root stage cells and the top node
    for (const PlanNode& each : old_plan.nodes) {
      if (each.clock != clock.name || each.level == 0) continue;
      const PlanNode* parent = index.nodes.count(each.parent) ? index.nodes.at(each.parent) : nullptr;
      if (parent && parent->level == 0) plan.top = each.name;
    }
    if (plan.top.empty()) throw std::invalid_argument("plan of clock " + clock.name + " has no root stage");
    std::string prefix = name(clock.name, "root");
    for (size_t j = 0;; ++j) {
      auto found = index.nodes.find(prefix + std::to_string(j));
      if (found == index.nodes.end()) break;
      plan.root_cells.push_back(found->second->cell);
    }
    if (plan.root_cells.empty()) throw std::invalid_argument("plan of clock " + clock.name + " has no root cell");
    for (const PlanNode& each : old_plan.nodes)
      if (each.clock == clock.name && each.level == 0) stale.insert(each.name);
    plan.built = true;
    clocks.push_back(plan);
  }

  // drop the stages that the refit rebuilds, with the root net's own records
  std::set<std::string> rebuilt_ports;
  for (const ClockPlan& clock : clocks)
    for (const PortPlan& port : clock.ports) rebuilt_ports.insert(port.name);
  std::set<std::string> root_clocks;
  for (const ClockPlan& clock : clocks) root_clocks.insert(clock.clock->name);
  {
    std::vector<PlanBranch> branches;
    for (const PlanBranch& branch : result_.branches) {
      bool root_net = branch.driver == "-" && root_clocks.count(branch.clock);
      if (root_net || rebuilt_ports.count(branch.load)) continue;
      branches.push_back(branch);
    }
    result_.branches = branches;
    paths_.assign(branches.size(), {});
    from_pins_.assign(branches.size(), {});
    to_pins_.assign(branches.size(), {});
  }
  drop(stale);
  for (ClockPlan& clock : clocks)
    for (PortPlan& port : clock.ports) {
      if (port.tail_gcell)
        port.tail_reserved = place(strongest_, *port.tail_gcell);
      else
        place_tail(port);
      if (port.middle_gcell)
        port.middle_reserved = place(strongest_, *port.middle_gcell);
      else
        place_middle(port);
    }
  result_.levels.erase(std::remove_if(result_.levels.begin(), result_.levels.end(),
                                      [&](const PlanLevel& level) {
                                        return root_clocks.count(level.clock) && (level.kind == "root" || level.kind == "final");
                                      }),
                       result_.levels.end());
  for (ClockPlan& clock : clocks) {
    if (!node(clock.top)) throw std::invalid_argument("plan of clock " + clock.clock->name + " lost its top node");
    root_geometry(clock);
    for (const PlanLevel& level : old_plan.levels)
      if (level.clock == clock.clock->name && level.kind == "root")
        clock.extra = std::max(0, 2 * static_cast<int>(std::lround((level.length - clock.route) / pitch_ / 2)));
  }

  build_all(clocks, true);
  finish(clocks);

  // Guide again the shared levels whose routed spread passes a limit below
  // the structure bar, whether or not the stages change, because a kept
  // trunk would otherwise keep a level routed 6% long. A branch off its
  // planned length by more than the pin allowance and 2% is guided again,
  // since jogs within the allowance come back from the same guides, and a
  // level over the 5% bar has at least its branch furthest from the median
  // guided again. Branches below the last shared level are not held to the
  // bar, and their routed lengths are already in the measured arrivals.
  std::map<std::string, double> routed;
  for (const RoutedBranch& branch : measurements.routed) routed[branch.net + " " + branch.load] = branch.length;
  auto routed_length = [&](const PlanBranch& branch) {
    std::string load = index.nodes.count(branch.load) ? port_name(branch.load, options_.input_pin) : branch.load;
    auto found = routed.find(branch.net + " " + load);
    return found == routed.end() ? -1.0 : found->second;
  };
  std::vector<int> shared_index = shared_level_indices(problem_, old_plan);
  std::map<std::pair<std::string, int>, std::vector<size_t>> shared_levels;
  for (size_t i = 0; i < old_plan.branches.size(); ++i)
    if (shared_index[i] > 0) shared_levels[{old_plan.branches[i].clock, shared_index[i]}].push_back(i);
  std::set<std::string> reguide;
  for (const auto& [level, members] : shared_levels) {
    if (members.size() < 2) continue;
    std::vector<double> lengths;
    for (size_t i : members) lengths.push_back(routed_length(old_plan.branches[i]));
    if (*std::min_element(lengths.begin(), lengths.end()) <= 0) continue;
    double shortest = *std::min_element(lengths.begin(), lengths.end());
    double longest = *std::max_element(lengths.begin(), lengths.end());
    double spread = (longest - shortest) / shortest;
    if (spread <= reguide_spread) continue;
    std::vector<double> sorted = lengths;
    std::sort(sorted.begin(), sorted.end());
    double median = sorted.size() % 2 ? sorted[sorted.size() / 2]
                                      : 0.5 * (sorted[sorted.size() / 2 - 1] + sorted[sorted.size() / 2]);
    size_t outlier = 0;
    for (size_t k = 1; k < members.size(); ++k) {
      double gap = std::fabs(lengths[k] - median), best = std::fabs(lengths[outlier] - median);
      double off = std::fabs(lengths[k] - old_plan.branches[members[k]].length);
      double best_off = std::fabs(lengths[outlier] - old_plan.branches[members[outlier]].length);
      if (gap > best + 1e-9 || (std::fabs(gap - best) <= 1e-9 && off > best_off)) outlier = k;
    }
    for (size_t k = 0; k < members.size(); ++k) {
      const PlanBranch& branch = old_plan.branches[members[k]];
      bool off_plan = std::fabs(lengths[k] - branch.length) > pin_jog_allowance + 0.02 * branch.length;
      bool furthest = spread > level_spread_bar && k == outlier;
      if (!off_plan && !furthest) continue;
      reguide.insert(branch.net);
      say("refit: " + branch.net + " to " + branch.load + " routed " + fixed(lengths[k]) + " um against " +
          fixed(branch.length) + " um in a level spread over " + fixed(100 * spread, 1) + "%, guided again" +
          (off_plan ? "" : " as the level's furthest branch from its median"));
    }
  }

  // A refit that does not narrow the measured spread of instance latencies,
  // taken against each corner's skew bar, would only spend a reroute and
  // risk the routed trunk, so the plan is then kept as it is
  std::vector<double> bar(corners_, 0);
  for (const SinkArc& arc : problem_.sink_arcs)
    for (size_t c = 0; c < corners_; ++c)
      if (arc.corner == problem_.corners[c]) bar[c] = std::max(bar[c], arc.skew());
  std::map<std::string, std::vector<double>> now_latency, new_latency;
  for (const Prediction& prediction : result_.predictions) {
    std::string key = port_name(prediction.instance, prediction.pin);
    auto found = measured.find(key + " " + prediction.mode + " " + prediction.corner);
    if (found == measured.end() || left.count(key)) continue;
    size_t corner = std::find(problem_.corners.begin(), problem_.corners.end(), prediction.corner) - problem_.corners.begin();
    size_t mode = std::find(problem_.modes.begin(), problem_.modes.end(), prediction.mode) - problem_.modes.begin();
    size_t scenario = mode * corners_ + corner;
    now_latency[key].resize(scenarios_, 0);
    new_latency[key].resize(scenarios_, 0);
    now_latency[key][scenario] = found->second + timer_.midrange(key, corner);
    new_latency[key][scenario] = prediction.latency;
  }
  auto spread = [&](const std::map<std::string, std::vector<double>>& latency) {
    double widest = 0;
    for (size_t s = 0; s < scenarios_; ++s) {
      double low = infinity, high = -infinity;
      for (const auto& [port, values] : latency) low = std::min(low, values[s]), high = std::max(high, values[s]);
      if (high > low && bar[s % corners_] > 0) widest = std::max(widest, (high - low) / bar[s % corners_]);
    }
    return widest;
  };
  double now_spread = spread(now_latency), new_spread = spread(new_latency);
  double margin = keep_margin / std::max(1.0, *std::max_element(bar.begin(), bar.end()));
  if (now_spread <= 1.0) margin = std::max(margin, kept_trunk_gain);
  if (!now_latency.empty() && new_spread > now_spread - margin) {
    say("refit: predicted spread " + fixed(100 * new_spread, 1) + "% of the skew bar against " +
        fixed(100 * now_spread, 1) + "% measured, short of the " + fixed(100 * margin, 1) +
        "% a refit must gain, so the trunk is kept as built");
    PlanResult out;
    out.plan = old_plan;
    if (!reguide.empty()) {
      std::map<std::string, double> widths;
      for (const CellInfo& cell : models_.front().table().cells) widths[cell.master] = cell.width;
      out.changes = plan_changes(problem_, old_plan, old_plan, options_, widths,
                                 std::vector<std::string>(reguide.begin(), reguide.end()));
    }
    return out;
  }
  say("refit: predicted spread " + fixed(100 * new_spread, 1) + "% of the skew bar against " +
      fixed(100 * now_spread, 1) + "% measured");

  // No repair follows trim, so a refit that adds excess over a port's
  // ceiling is applied only when it takes a missed skew bar to met
  std::vector<std::string> added;
  for (const Prediction& prediction : result_.predictions) {
    std::string key = port_name(prediction.instance, prediction.pin);
    auto found = measured.find(key + " " + prediction.mode + " " + prediction.corner);
    if (found == measured.end() || left.count(key)) continue;
    size_t corner = std::find(problem_.corners.begin(), problem_.corners.end(), prediction.corner) - problem_.corners.begin();
    size_t mode = std::find(problem_.modes.begin(), problem_.modes.end(), prediction.mode) - problem_.modes.begin();
    size_t scenario = mode * corners_ + corner;
    double before = excess(key, scenario, found->second, found->second + timer_.midrange(key, corner));
    double after = excess(key, scenario, prediction.arrival, prediction.latency);
    if (after > before + excess_margin)
      added.push_back(key + ": refit would arrive " + fixed(after, 2) + " ps after its ceiling in " + prediction.mode +
                      " " + prediction.corner + " against " + fixed(before, 2) + " ps measured");
  }
  if (!added.empty()) {
    bool takes_bar = now_spread > 1.0 && new_spread <= 1.0;
    std::string figures = ", spread " + fixed(100 * now_spread, 1) + "% of the skew bar measured and " +
                          fixed(100 * new_spread, 1) + "% predicted";
    for (const std::string& each : added)
      say("warning: " + each + figures + (takes_bar ? ", applied to meet the skew bar" : ", trunk kept"));
    if (!takes_bar) {
      PlanResult out;
      out.plan = old_plan;
      if (!reguide.empty()) {
        std::map<std::string, double> widths;
        for (const CellInfo& cell : models_.front().table().cells) widths[cell.master] = cell.width;
        out.changes = plan_changes(problem_, old_plan, old_plan, options_, widths,
                                   std::vector<std::string>(reguide.begin(), reguide.end()));
      }
      return out;
    }
  }

  for (const std::string& fault : faults_) say("warning: " + fault);
  PlanResult out;
  out.plan = result_;
  std::map<std::string, double> widths;
  for (const CellInfo& cell : models_.front().table().cells) widths[cell.master] = cell.width;
  out.changes = plan_changes(problem_, old_plan, result_, options_, widths,
                             std::vector<std::string>(reguide.begin(), reguide.end()));
  return out;
}

// The root stages are chosen on estimated timing, so the first plan is refitted
// to its own predictions until a refit changes nothing; a refit of the plan
// to measurements equal to its predictions then writes an empty delta
PlanResult plan_trunk(const Problem& problem, const std::vector<StageTable>& tables, const PlanOptions& options) {
  Planner planner(problem, tables, options);
  PlanResult result = planner.plan();
  PlanOptions quiet = options;
  quiet.progress = nullptr;
  for (int round = 0; round < 10; ++round) {
    Measurements own;
    for (const Prediction& prediction : result.plan.predictions)
      own.measures.push_back({prediction.instance, prediction.pin, prediction.mode, prediction.corner,
                              std::round(prediction.arrival * 1000) / 1000, prediction.slew});
    Planner again(problem, tables, quiet);
    PlanResult next;
    try {
      next = again.refit(result.plan, own);
    } catch (const std::runtime_error&) {
      break;
    }
    if (next.changes.empty()) break;
    if (options.progress) options.progress("plan: stages refitted to the plan's own predictions");
    std::map<std::string, double> widths;
    for (const CellInfo& cell : tables.front().cells) widths[cell.master] = cell.width;
    result.plan = next.plan;
    result.changes = plan_changes(problem, Plan{}, next.plan, options, widths);
  }
  return result;
}

PlanResult refit_trunk(const Problem& problem, const std::vector<StageTable>& tables, const Plan& plan,
                       const Measurements& measurements, const PlanOptions& options) {
  Planner planner(problem, tables, options);
  return planner.refit(plan, measurements);
}

}  // namespace sinope
