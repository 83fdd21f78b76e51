// Trunk model shared by plan and refit
#include "trunk.h"

#include <algorithm>
#include <cmath>
#include <set>

#include "text_io.h"

namespace sinope {

std::string port_name(const std::string& instance, const std::string& pin) { return instance + "/" + pin; }

PlanIndex::PlanIndex(const Plan& plan_) : plan(plan_) {
  for (const PlanNode& node : plan.nodes) nodes[node.name] = &node;
  for (const PlanBranch& branch : plan.branches) {
    branch_to[branch.load] = &branch;
    driven[branch.driver == "-" ? "-" + branch.clock : branch.driver].push_back(&branch);
  }
  for (const PlanLevel& level : plan.levels) levels[level.clock + " " + std::to_string(level.index)] = &level;
}

Timer::Timer(const Problem& problem, const std::vector<StageModel>& models) : problem_(problem), models_(models) {
  for (const RootArrival& arrival : problem.root_arrivals)
    roots_[arrival.clock + " " + arrival.mode + " " + arrival.corner] = &arrival;
  for (const RootProbe& probe : problem.root_probes)
    probes_[probe.clock + " " + probe.mode + " " + probe.corner + " " + probe.probed].push_back(&probe);
  for (auto& [key, list] : probes_)
    std::sort(list.begin(), list.end(), [](const RootProbe* a, const RootProbe* b) { return a->load < b->load; });
  for (const SinkArc& arc : problem.sink_arcs) arcs_[port_name(arc.instance, arc.pin) + " " + arc.corner] = &arc;
}

const RootArrival& Timer::root(const std::string& clock, size_t mode, size_t corner) const {
  return *roots_.at(clock + " " + problem_.modes[mode] + " " + problem_.corners[corner]);
}

// Each root net moves a root by what its two probes show at the net's load,
// linear from no load to the first probe and along the line through both
// beyond it, and the nets' changes add. A problem without probes keeps the
// bare arrivals.
std::pair<double, double> Timer::root_loaded(const std::string& clock, size_t mode, size_t corner,
                                             const RootLoads& loads) const {
  const RootArrival& start = root(clock, mode, corner);
  double arrival = start.arrival, slew = start.slew;
  for (const auto& [probed, load] : loads) {
    auto found = probes_.find(clock + " " + problem_.modes[mode] + " " + problem_.corners[corner] + " " + probed);
    if (found == probes_.end() || found->second.size() != 2 || load <= 0) continue;
    const RootProbe& first = *found->second[0];
    const RootProbe& second = *found->second[1];
    auto change = [&](double bare, double at_first, double at_second) {
      if (load <= first.load) return load / first.load * (at_first - bare);
      return at_first - bare + (load - first.load) / (second.load - first.load) * (at_second - at_first);
    };
    arrival += change(start.arrival, first.arrival, second.arrival);
    slew += change(start.slew, first.slew, second.slew);
  }
  return {arrival, std::max(0.0, slew)};
}

double Timer::left_load(const std::string& clock, const std::set<std::string>& staged, size_t corner) const {
  const Clock* owner = nullptr;
  for (const Clock& each : problem_.clocks)
    if (each.name == clock) owner = &each;
  double load = 0;
  if (!owner) return load;
  for (const Sink& sink : problem_.sinks) {
    std::string port = port_name(sink.instance, sink.pin);
    if (sink.clock != clock || staged.count(port)) continue;
    double distance = std::fabs(owner->root.x - sink.pin_position.x) + std::fabs(owner->root.y - sink.pin_position.y);
    load += port_capacitance(port, corner) + wire_capacitance(distance, corner);
  }
  return load;
}

RootLoads Timer::root_loads(const PlanIndex& index, size_t corner, const std::set<std::string>& also) const {
  RootLoads loads;
  std::set<std::string> staged = also;
  for (const auto& [load, branch] : index.branch_to) staged.insert(load);
  for (const Clock& clock : problem_.clocks) {
    double load = left_load(clock.name, staged, corner);
    auto root = index.driven.find("-" + clock.name);
    if (root != index.driven.end())
      for (const PlanBranch* branch : root->second)
        load += load_capacitance(index, branch->load, corner) + wire_capacitance(branch->length, corner);
    loads[clock.name] = load;
  }
  return loads;
}

double Timer::second_probe(const std::string& clock, size_t mode, size_t corner) const {
  auto found = probes_.find(clock + " " + problem_.modes[mode] + " " + problem_.corners[corner] + " " + clock);
  if (found == probes_.end() || found->second.size() != 2) return 0;
  return found->second[1]->load;
}

std::vector<std::string> Timer::root_order() const {
  // clock i follows clock j when j's net moves i's root by 0.01 ps from P1
  // to P2
  auto moves = [&](const std::string& clock, const std::string& probed) {
    for (size_t mode = 0; mode < problem_.modes.size(); ++mode)
      for (size_t corner = 0; corner < problem_.corners.size(); ++corner) {
        auto found = probes_.find(clock + " " + problem_.modes[mode] + " " + problem_.corners[corner] + " " + probed);
        if (found == probes_.end() || found->second.size() != 2) continue;
        if (std::fabs(found->second[1]->arrival - found->second[0]->arrival) >= 0.01) return true;
      }
    return false;
  };
  std::vector<std::string> names;
  for (const Clock& clock : problem_.clocks) names.push_back(clock.name);
  for (size_t i = 0; i < names.size(); ++i)
    for (size_t j = i + 1; j < names.size(); ++j)
      if (moves(names[i], names[j]) && moves(names[j], names[i]))
        throw std::runtime_error("root probes of clocks " + names[i] + " and " + names[j] + " depend on each other");
  std::vector<std::string> order;
  std::set<std::string> placed;
  while (order.size() < names.size()) {
    bool progress = false;
    for (const std::string& name : names) {
      if (placed.count(name)) continue;
      bool ready = true;
      for (const std::string& other : names)
        if (other != name && !placed.count(other) && moves(name, other)) ready = false;
      if (!ready) continue;
      order.push_back(name);
      placed.insert(name);
      progress = true;
      break;
    }
    if (!progress) throw std::runtime_error("root probes of the clocks depend on each other in a cycle");
  }
  return order;
}

// The judge takes the midrange of the late arrivals. With the partition's
// internal skew given, that is the latest path less half the skew; the arcs'
// own midrange runs early by half the gap between their span and that skew.
double Timer::midrange(const std::string& port, size_t corner) const {
  const SinkArc* arc = arcs_.at(port + " " + problem_.corners[corner]);
  if (arc->internal_skew >= 0) return arc->max_path - 0.5 * arc->internal_skew;
  return 0.5 * (arc->min_path + arc->max_path);
}

double Timer::port_capacitance(const std::string& port, size_t corner) const {
  auto arc = arcs_.find(port + " " + problem_.corners[corner]);
  return arc == arcs_.end() ? 0 : arc->second->capacitance;
}

double Timer::input_capacitance(const std::string& master, size_t corner) const {
  const CellInfo* cell = models_[corner].cell(master);
  return cell ? cell->input_capacitance : 0;
}

double Timer::load_capacitance(const PlanIndex& index, const std::string& load, size_t corner) const {
  auto node = index.nodes.find(load);
  if (node != index.nodes.end()) return input_capacitance(node->second->cell, corner);
  auto arc = arcs_.find(load + " " + problem_.corners[corner]);
  return arc == arcs_.end() ? 0 : arc->second->capacitance;
}

double Timer::wire_capacitance(double length, size_t corner) const {
  const auto& wires = models_[corner].table().wires;
  double capacitance = 0;
  for (const WireRc& wire : wires) capacitance += wire.capacitance / wires.size();
  return capacitance * length;
}

// Elmore delay of a trunk wire into a load, on the mean of the trunk layers
double Timer::wire_delay(double length, double load, size_t corner) const {
  const auto& wires = models_[corner].table().wires;
  double resistance = 0, capacitance = 0;
  for (const WireRc& wire : wires) resistance += wire.resistance / wires.size(), capacitance += wire.capacitance / wires.size();
  return 1e-3 * resistance * length * (capacitance * length / 2 + load);
}

std::pair<double, double> Timer::stage(const std::string& driver, int fanout, double length, double load, double slew,
                                       size_t corner, bool& outside) const {
  const StageGrid* grid = models_[corner].grid(driver, fanout);
  if (!grid) {
    // no characterized fan-out: fall back to the nearest one listed
    int nearest = -1;
    for (int listed : models_[corner].fanouts(driver))
      if (nearest < 0 || std::abs(listed - fanout) < std::abs(nearest - fanout)) nearest = listed;
    outside = true;
    if (nearest < 0) return {0, slew};
    grid = models_[corner].grid(driver, nearest);
  }
  // Values below the table's smallest are timed at the smallest, which only
  // adds delay; values above it are clamped and flagged
  if (length > grid->lengths.back() + 1e-9 || load > grid->loads.back() + 1e-9 || slew > grid->slews.back() + 1e-9)
    outside = true;
  auto found = grid->lookup(std::max(length, grid->lengths.front()), std::max(load, grid->loads.front()),
                            std::max(slew, grid->slews.front()));
  if (found) return *found;
  outside = true;
  double clamped_length = std::clamp(length, grid->lengths.front(), grid->lengths.back());
  double clamped_load = std::clamp(load, grid->loads.front(), grid->loads.back());
  double clamped_slew = std::clamp(slew, grid->slews.front(), grid->slews.back());
  found = grid->lookup(clamped_length, clamped_load, clamped_slew);
  if (found) return *found;
  return {0, slew};
}

std::vector<PathStage> Timer::path(const PlanIndex& index, const std::string& clock, const std::string& load) const {
  std::vector<PathStage> stages;
  std::string current = load;
  for (size_t guard = 0; guard < 10000; ++guard) {
    auto branch = index.branch_to.find(current);
    if (branch == index.branch_to.end() || branch->second->clock != clock) return {};
    const PlanBranch& wire = *branch->second;
    PathStage step;
    step.length = wire.length;
    step.load = current;
    if (wire.driver == "-") {
      stages.push_back(step);
      std::reverse(stages.begin(), stages.end());
      return stages;
    }
    auto node = index.nodes.find(wire.driver);
    if (node == index.nodes.end()) return {};
    step.driver = node->second->cell;
    auto siblings = index.driven.find(wire.driver);
    step.fanout = siblings == index.driven.end() ? 1 : static_cast<int>(siblings->second.size());
    stages.push_back(step);
    current = wire.driver;
  }
  return {};
}

PortTiming Timer::time(const std::vector<PathStage>& stages, const PlanIndex& index, const std::string& clock,
                       size_t mode, size_t corner, const std::set<std::string>& staged) const {
  // the root pin's arrival with the loads of every root net, as the fit
  // takes it; the bare arrival put the divided clock's ports 6 ps early
  // against the fit on the reduced chip
  auto [arrival, slew] = root_loaded(clock, mode, corner, root_loads(index, corner, staged));
  PortTiming timing{arrival, slew, false};
  for (const PathStage& step : stages) {
    double load = load_capacitance(index, step.load, corner);
    if (step.driver.empty()) {
      double delay = wire_delay(step.length, load, corner);
      timing.arrival += delay;
      timing.slew = std::sqrt(timing.slew * timing.slew + 4.84 * delay * delay);
      continue;
    }
    auto [delay, slew] = stage(step.driver, step.fanout, step.length, load, timing.slew, corner, timing.outside_table);
    timing.arrival += delay;
    timing.slew = slew;
  }
  return timing;
}

// Change list

namespace {

struct Connection {
  std::string net, instance, pin;
};

std::map<std::string, Connection> connections(const Problem& problem, const Plan& plan, const PlanOptions& options) {
  std::map<std::string, Connection> pins;
  std::map<std::string, std::string> root_nets;
  for (const Clock& clock : problem.clocks) root_nets[clock.name] = clock.root_net;
  for (const Sink& sink : problem.sinks)
    pins[port_name(sink.instance, sink.pin)] = {root_nets[sink.clock], sink.instance, sink.pin};
  for (const Tap& tap : problem.taps) pins[port_name(tap.instance, tap.pin)] = {root_nets[tap.clock], tap.instance, tap.pin};

  PlanIndex index(plan);
  for (const PlanBranch& branch : plan.branches) {
    if (branch.driver != "-") pins[port_name(branch.driver, options.output_pin)] = {branch.net, branch.driver, options.output_pin};
    if (index.nodes.count(branch.load)) {
      pins[port_name(branch.load, options.input_pin)] = {branch.net, branch.load, options.input_pin};
    } else {
      size_t slash = branch.load.rfind('/');
      pins[branch.load] = {branch.net, branch.load.substr(0, slash), branch.load.substr(slash + 1)};
    }
  }
  return pins;
}

// Guide boxes are whole gcells, because the guide check rejects a box that
// reaches into a gcell the plan does not use.
std::map<std::string, std::vector<std::string>> guides(const Problem& problem, const Plan& plan) {
  std::map<std::string, std::vector<std::string>> boxes;
  double pitch = problem.gcell;
  const Box& die = problem.die;
  auto cell_of = [&](double value, double origin, double end) {
    int last = std::max(0, static_cast<int>(std::ceil((end - origin) / pitch - 1e-9)) - 1);
    return std::clamp(static_cast<int>(std::floor((value - origin) / pitch + 1e-9)), 0, last);
  };
  auto edge = [&](int cell, double origin, double end) { return std::min(origin + cell * pitch, end); };
  for (const PlanSegment& segment : plan.segments) {
    int c0 = cell_of(std::min(segment.from.x, segment.to.x), die.x0, die.x1);
    int c1 = cell_of(std::max(segment.from.x, segment.to.x), die.x0, die.x1);
    int r0 = cell_of(std::min(segment.from.y, segment.to.y), die.y0, die.y1);
    int r1 = cell_of(std::max(segment.from.y, segment.to.y), die.y0, die.y1);
    boxes[segment.net].push_back(segment.layer + " " + fixed(edge(c0, die.x0, die.x1)) + " " +
                                 fixed(edge(r0, die.y0, die.y1)) + " " + fixed(edge(c1 + 1, die.x0, die.x1)) + " " +
                                 fixed(edge(r1 + 1, die.y0, die.y1)));
  }
  for (auto& [net, list] : boxes) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }
  return boxes;
}

std::vector<std::string> split_fields(const std::string& text) {
  std::vector<std::string> fields;
  size_t position = 0;
  while (position < text.size()) {
    size_t end = text.find(' ', position);
    if (end == std::string::npos) end = text.size();
    fields.push_back(text.substr(position, end - position));
    position = end + 1;
  }
  return fields;
}

}  // namespace

std::vector<Change> plan_changes(const Problem& problem, const Plan& before, const Plan& after,
                                 const PlanOptions& options, const std::map<std::string, double>& widths,
                                 const std::vector<std::string>& reguide) {
  std::vector<Change> changes;
  auto add = [&](const std::string& keyword, std::vector<std::string> fields) {
    changes.push_back({keyword, std::move(fields), 0});
  };
  std::string rule = options.ndr.empty() ? options.prefix + "trunk" : options.ndr;

  std::map<std::string, const PlanNode*> old_nodes, new_nodes;
  for (const PlanNode& node : before.nodes) old_nodes[node.name] = &node;
  for (const PlanNode& node : after.nodes) new_nodes[node.name] = &node;
  std::set<std::string> root_nets, old_nets, new_nets;
  for (const Clock& clock : problem.clocks) root_nets.insert(clock.root_net);
  for (const PlanBranch& branch : before.branches)
    if (!root_nets.count(branch.net)) old_nets.insert(branch.net);
  for (const PlanBranch& branch : after.branches)
    if (!root_nets.count(branch.net)) new_nets.insert(branch.net);

  // instances that keep their name but change footprint are replaced
  std::set<std::string> replaced;
  for (const auto& [name, node] : new_nodes) {
    auto old = old_nodes.find(name);
    if (old == old_nodes.end() || old->second->cell == node->cell) continue;
    auto width_old = widths.find(old->second->cell), width_new = widths.find(node->cell);
    if (width_old == widths.end() || width_new == widths.end() ||
        std::fabs(width_old->second - width_new->second) > 1e-6)
      replaced.insert(name);
  }

  // unhook what moves to another net or goes away
  auto old_pins = connections(problem, before, options);
  auto new_pins = connections(problem, after, options);
  for (const auto& [key, pin] : old_pins) {
    auto now = new_pins.find(key);
    bool gone = now == new_pins.end() || now->second.net != pin.net || replaced.count(pin.instance);
    if (gone) add("disconnect", {pin.instance, pin.pin});
  }
  for (const auto& [name, node] : old_nodes)
    if (!new_nodes.count(name) || replaced.count(name)) add("remove_inst", {name});
  for (const auto& net : old_nets)
    if (!new_nets.count(net)) add("remove_net", {net});

  // resize and move the instances that stay
  for (const auto& [name, node] : new_nodes) {
    auto old = old_nodes.find(name);
    if (old == old_nodes.end() || replaced.count(name)) continue;
    if (old->second->cell != node->cell) add("swap_master", {name, node->cell});
    if (std::fabs(old->second->position.x - node->position.x) > 1e-6 ||
        std::fabs(old->second->position.y - node->position.y) > 1e-6 || old->second->orientation != node->orientation)
      add("move_inst", {name, fixed(node->position.x), fixed(node->position.y), node->orientation});
  }

  // new instances and nets
  for (const PlanNode& node : after.nodes)
    if (!old_nodes.count(node.name) || replaced.count(node.name))
      add("add_inst", {node.name, node.cell, fixed(node.position.x), fixed(node.position.y), node.orientation});
  for (const auto& net : new_nets)
    if (!old_nets.count(net)) {
      add("add_net", {net});
      add("set_ndr", {net, rule});
    }

  // hook up
  for (const auto& [key, pin] : new_pins) {
    auto old = old_pins.find(key);
    if (old == old_pins.end() || old->second.net != pin.net || replaced.count(pin.instance))
      add("connect", {pin.net, pin.instance, pin.pin});
  }

  // guides of every net whose route changed, replacing the router's own
  auto old_guides = guides(problem, before);
  auto new_guides = guides(problem, after);
  std::set<std::string> forced(reguide.begin(), reguide.end());
  for (const auto& [net, boxes] : new_guides) {
    auto old = old_guides.find(net);
    if (old != old_guides.end() && old->second == boxes && !forced.count(net)) continue;
    add("remove_guides", {net});
    for (const auto& box : boxes) {
      std::vector<std::string> fields = split_fields(box);
      fields.insert(fields.begin(), net);
      add("add_guide", fields);
    }
  }
  for (const auto& [net, boxes] : old_guides)
    if (!new_guides.count(net) && root_nets.count(net)) add("remove_guides", {net});
  return changes;
}

}  // namespace sinope
