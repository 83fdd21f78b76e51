// Readers and writers
#include <algorithm>
#include <cmath>
#include <map>
#include <set>

#include "planner.h"
#include "text_io.h"

namespace sinope {

namespace {

const std::set<std::string> obstacle_kinds = {"partition", "macro",          "route_blockage",
                                              "place_blockage", "halo", "fixed_cell"};
const std::set<std::string> orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"};

Box read_box(const RecordReader& reader, size_t first) {
  Box box{reader.number(first), reader.number(first + 1), reader.number(first + 2),
          reader.number(first + 3)};
  if (box.x1 <= box.x0 || box.y1 <= box.y0) reader.fail("empty or inverted box in " + reader.keyword());
  return box;
}

std::string box_text(const Box& box) {
  return fixed(box.x0) + " " + fixed(box.y0) + " " + fixed(box.x1) + " " + fixed(box.y1);
}

std::string point_text(const Point& point) { return fixed(point.x) + " " + fixed(point.y); }

void once(const RecordReader& reader, std::map<std::string, int>& seen) {
  auto [it, fresh] = seen.emplace(reader.keyword(), reader.line());
  if (!fresh) reader.fail("second " + reader.keyword() + " record, first on line " + std::to_string(it->second));
}

// A problem holds no probe, or two loads for every clock, mode, corner and
// probed clock, with the same two loads in every probe of a corner
void check_probes(const RecordReader& reader, const Problem& problem, const std::vector<int>& lines) {
  if (problem.root_probes.empty()) return;
  std::map<std::string, std::vector<size_t>> groups;
  std::map<std::string, std::set<double>> corner_loads;
  std::set<std::string> clocks;
  for (const Clock& clock : problem.clocks) clocks.insert(clock.name);
  auto known = [](const std::vector<std::string>& names, const std::string& name) {
    return std::find(names.begin(), names.end(), name) != names.end();
  };
  for (size_t i = 0; i < problem.root_probes.size(); ++i) {
    const RootProbe& probe = problem.root_probes[i];
    if (!clocks.count(probe.clock)) reader.fail_at(lines[i], "unknown clock " + probe.clock);
    if (!clocks.count(probe.probed)) reader.fail_at(lines[i], "unknown probed clock " + probe.probed);
    if (!known(problem.modes, probe.mode)) reader.fail_at(lines[i], "unknown mode " + probe.mode);
    if (!known(problem.corners, probe.corner)) reader.fail_at(lines[i], "unknown corner " + probe.corner);
    groups[probe.clock + " " + probe.mode + " " + probe.corner + " " + probe.probed].push_back(i);
    std::set<double>& loads = corner_loads[probe.corner];
    loads.insert(std::round(probe.load * 1e4) / 1e4);
    if (loads.size() > 2) reader.fail_at(lines[i], "a third root_probe load at " + probe.corner + ", every record of a corner has the same two");
  }
  for (const auto& [key, members] : groups) {
    if (members.size() != 2)
      reader.fail_at(lines[members.back()], "root_probe " + key + " needs exactly two loads, found " +
                                                std::to_string(members.size()));
    if (std::fabs(problem.root_probes[members[0]].load - problem.root_probes[members[1]].load) < 1e-4)
      reader.fail_at(lines[members[1]], "root_probe " + key + " repeats a load");
  }
  for (const Clock& clock : problem.clocks)
    for (const Clock& probed : problem.clocks)
      for (const auto& mode : problem.modes)
        for (const auto& corner : problem.corners)
          if (!groups.count(clock.name + " " + mode + " " + corner + " " + probed.name))
            reader.fail_at(reader.line(), "no root_probe of clock " + clock.name + " in " + mode + " " + corner +
                                              " with the probe on " + probed.name);
}

}  // namespace

// Trunk problem

Problem read_problem(const std::string& path) {
  RecordReader reader(path, "sinope-problem", "2");
  Problem problem;
  std::map<std::string, int> seen;
  std::map<std::string, int> clock_lines, sink_lines;
  std::vector<int> arrival_lines, arc_lines, tap_lines, sink_order, skew_lines, probe_lines, ceiling_lines, limit_lines;
  std::vector<std::pair<std::string, double>> skews;

  while (reader.next()) {
    const std::string& keyword = reader.keyword();
    if (keyword == "design") {
      reader.expect(1);
      once(reader, seen);
      problem.design = reader.field(0);
    } else if (keyword == "die" || keyword == "core") {
      reader.expect(4);
      once(reader, seen);
      (keyword == "die" ? problem.die : problem.core) = read_box(reader, 0);
    } else if (keyword == "rows") {
      reader.expect(4);
      once(reader, seen);
      problem.row_height = reader.positive(0);
      problem.site_width = reader.positive(1);
      problem.row_origin = {reader.number(2), reader.number(3)};
    } else if (keyword == "gcell") {
      reader.expect(1);
      once(reader, seen);
      problem.gcell = reader.positive(0);
    } else if (keyword == "corner" || keyword == "mode") {
      reader.expect(1);
      auto& names = keyword == "corner" ? problem.corners : problem.modes;
      for (const auto& name : names)
        if (name == reader.field(0)) reader.fail("duplicate " + keyword + " " + name);
      names.push_back(reader.field(0));
    } else if (keyword == "obstacle") {
      reader.expect(6);
      if (!obstacle_kinds.count(reader.field(0))) reader.fail("unknown obstacle kind '" + reader.field(0) + "'");
      problem.obstacles.push_back({reader.field(0), reader.field(1), read_box(reader, 2)});
    } else if (keyword == "strap") {
      reader.expect(5);
      problem.straps.push_back({reader.field(0), read_box(reader, 1)});
    } else if (keyword == "clock") {
      reader.expect(5);
      if (!clock_lines.emplace(reader.field(0), reader.line()).second)
        reader.fail("duplicate clock " + reader.field(0));
      problem.clocks.push_back({reader.field(0), reader.field(1), reader.field(2),
                                {reader.number(3), reader.number(4)}});
    } else if (keyword == "root_arrival") {
      reader.expect(5);
      problem.root_arrivals.push_back(
          {reader.field(0), reader.field(1), reader.field(2), reader.number(3), reader.non_negative(4)});
      arrival_lines.push_back(reader.line());
    } else if (keyword == "root_probe") {
      reader.expect(7);
      problem.root_probes.push_back({reader.field(0), reader.field(1), reader.field(2), reader.field(3),
                                     reader.positive(4), reader.number(5), reader.non_negative(6)});
      probe_lines.push_back(reader.line());
    } else if (keyword == "port_ceiling") {
      reader.expect(6);
      problem.port_ceilings.push_back({reader.field(0), reader.field(1), reader.field(2), reader.field(3),
                                       reader.number(4), reader.field(5)});
      ceiling_lines.push_back(reader.line());
    } else if (keyword == "latency_ceiling") {
      reader.expect(3);
      problem.latency_ceilings.push_back({reader.field(0), reader.field(1), reader.positive(2)});
      limit_lines.push_back(reader.line());
    } else if (keyword == "sink") {
      reader.expect(9);
      Sink sink;
      sink.clock = reader.field(0);
      sink.instance = reader.field(1);
      sink.pin = reader.field(2);
      sink.master = reader.field(3);
      sink.pin_position = {reader.number(4), reader.number(5)};
      const std::string& side = reader.field(6);
      if (side != "N" && side != "S" && side != "E" && side != "W") reader.fail("bad side '" + side + "'");
      sink.side = side[0];
      sink.orientation = reader.field(7);
      if (!orientations.count(sink.orientation)) reader.fail("bad orientation '" + sink.orientation + "'");
      sink.layer = reader.field(8);
      std::string key = sink.instance + "/" + sink.pin;
      if (!sink_lines.emplace(key, reader.line()).second) reader.fail("duplicate sink " + key);
      problem.sinks.push_back(sink);
      sink_order.push_back(reader.line());
    } else if (keyword == "sink_arc") {
      reader.expect(6);
      problem.sink_arcs.push_back({reader.field(0), reader.field(1), reader.field(2), reader.number(3),
                                   reader.number(4), reader.non_negative(5)});
      if (problem.sink_arcs.back().max_path < problem.sink_arcs.back().min_path)
        reader.fail("maximum clock tree path below the minimum");
      arc_lines.push_back(reader.line());
    } else if (keyword == "sink_skew") {
      reader.expect(4);
      skews.push_back({reader.field(0) + "/" + reader.field(1) + " " + reader.field(2), reader.non_negative(3)});
      skew_lines.push_back(reader.line());
    } else if (keyword == "tap") {
      reader.expect(7);
      Tap tap{reader.field(0), reader.field(1), reader.field(2), {reader.number(3), reader.number(4)},
              reader.non_negative(5), reader.field(6)};
      if (tap.reason != "divider" && tap.reason != "top_register")
        reader.fail("unknown tap reason '" + tap.reason + "'");
      problem.taps.push_back(tap);
      tap_lines.push_back(reader.line());
    } else if (keyword == "dont_touch") {
      reader.expect(1);
      problem.dont_touch.push_back(reader.field(0));
    } else {
      reader.fail("unknown keyword '" + keyword + "'");
    }
  }

  // required records
  int end = reader.line();
  for (const char* name : {"design", "die", "core", "rows", "gcell"})
    if (!seen.count(name)) reader.fail_at(end, std::string("missing ") + name + " record");
  if (problem.corners.size() != 2) reader.fail_at(end, "expected two corner records, slow first");
  if (problem.modes.empty()) reader.fail_at(end, "missing mode record");
  if (problem.clocks.empty()) reader.fail_at(end, "missing clock record");

  // cross references
  auto known = [](const std::vector<std::string>& names, const std::string& name) {
    for (const auto& each : names)
      if (each == name) return true;
    return false;
  };
  std::set<std::string> arrivals;
  for (size_t i = 0; i < problem.root_arrivals.size(); ++i) {
    const RootArrival& arrival = problem.root_arrivals[i];
    if (!clock_lines.count(arrival.clock)) reader.fail_at(arrival_lines[i], "unknown clock " + arrival.clock);
    if (!known(problem.modes, arrival.mode)) reader.fail_at(arrival_lines[i], "unknown mode " + arrival.mode);
    if (!known(problem.corners, arrival.corner))
      reader.fail_at(arrival_lines[i], "unknown corner " + arrival.corner);
    if (!arrivals.insert(arrival.clock + " " + arrival.mode + " " + arrival.corner).second)
      reader.fail_at(arrival_lines[i], "duplicate root_arrival");
  }
  for (const Clock& clock : problem.clocks)
    for (const auto& mode : problem.modes)
      for (const auto& corner : problem.corners)
        if (!arrivals.count(clock.name + " " + mode + " " + corner))
          reader.fail_at(clock_lines[clock.name],
                         "no root_arrival for clock " + clock.name + " in " + mode + " " + corner);
  check_probes(reader, problem, probe_lines);
  std::set<std::string> ceilings;
  for (size_t i = 0; i < problem.port_ceilings.size(); ++i) {
    const PortCeiling& ceiling = problem.port_ceilings[i];
    if (!sink_lines.count(ceiling.instance + "/" + ceiling.pin))
      reader.fail_at(ceiling_lines[i], "port_ceiling for unknown sink " + ceiling.instance + "/" + ceiling.pin);
    if (!known(problem.modes, ceiling.mode)) reader.fail_at(ceiling_lines[i], "unknown mode " + ceiling.mode);
    if (!known(problem.corners, ceiling.corner)) reader.fail_at(ceiling_lines[i], "unknown corner " + ceiling.corner);
    if (!ceilings.insert(ceiling.instance + "/" + ceiling.pin + " " + ceiling.mode + " " + ceiling.corner).second)
      reader.fail_at(ceiling_lines[i], "duplicate port_ceiling");
  }
  std::set<std::string> limits;
  for (size_t i = 0; i < problem.latency_ceilings.size(); ++i) {
    const LatencyCeiling& ceiling = problem.latency_ceilings[i];
    if (!known(problem.modes, ceiling.mode)) reader.fail_at(limit_lines[i], "unknown mode " + ceiling.mode);
    if (!known(problem.corners, ceiling.corner)) reader.fail_at(limit_lines[i], "unknown corner " + ceiling.corner);
    if (!limits.insert(ceiling.mode + " " + ceiling.corner).second)
      reader.fail_at(limit_lines[i], "duplicate latency_ceiling");
  }
  std::set<std::string> arcs;
  for (size_t i = 0; i < problem.sink_arcs.size(); ++i) {
    const SinkArc& arc = problem.sink_arcs[i];
    if (!sink_lines.count(arc.instance + "/" + arc.pin))
      reader.fail_at(arc_lines[i], "sink_arc for unknown sink " + arc.instance + "/" + arc.pin);
    if (!known(problem.corners, arc.corner)) reader.fail_at(arc_lines[i], "unknown corner " + arc.corner);
    if (!arcs.insert(arc.instance + "/" + arc.pin + " " + arc.corner).second)
      reader.fail_at(arc_lines[i], "duplicate sink_arc");
  }
  std::set<std::string> skewed;
  for (size_t i = 0; i < skews.size(); ++i) {
    const auto& [key, skew] = skews[i];
    if (!skewed.insert(key).second) reader.fail_at(skew_lines[i], "duplicate sink_skew");
    bool found = false;
    for (SinkArc& arc : problem.sink_arcs)
      if (arc.instance + "/" + arc.pin + " " + arc.corner == key) {
        arc.internal_skew = skew;
        found = true;
      }
    if (!found) reader.fail_at(skew_lines[i], "sink_skew without a sink_arc for " + key);
  }
  for (size_t i = 0; i < problem.sinks.size(); ++i) {
    const Sink& sink = problem.sinks[i];
    if (!clock_lines.count(sink.clock)) reader.fail_at(sink_order[i], "unknown clock " + sink.clock);
    for (const auto& corner : problem.corners)
      if (!arcs.count(sink.instance + "/" + sink.pin + " " + corner))
        reader.fail_at(sink_order[i], "no sink_arc for " + sink.instance + "/" + sink.pin + " at " + corner);
  }
  for (size_t i = 0; i < problem.taps.size(); ++i)
    if (!clock_lines.count(problem.taps[i].clock))
      reader.fail_at(tap_lines[i], "unknown clock " + problem.taps[i].clock);
  return problem;
}

void write_problem(const Problem& problem, const std::string& path) {
  std::ofstream out = open_output(path);
  out << "sinope-problem 2\n";
  out << "design " << problem.design << "\n";
  out << "die " << box_text(problem.die) << "\n";
  out << "core " << box_text(problem.core) << "\n";
  out << "rows " << fixed(problem.row_height) << " " << fixed(problem.site_width) << " "
      << point_text(problem.row_origin) << "\n";
  out << "gcell " << fixed(problem.gcell) << "\n";
  for (const auto& corner : problem.corners) out << "corner " << corner << "\n";
  for (const auto& mode : problem.modes) out << "mode " << mode << "\n";
  for (const Obstacle& obstacle : problem.obstacles)
    out << "obstacle " << obstacle.kind << " " << obstacle.name << " " << box_text(obstacle.box) << "\n";
  for (const Strap& strap : problem.straps) out << "strap " << strap.layer << " " << box_text(strap.box) << "\n";
  for (const Clock& clock : problem.clocks)
    out << "clock " << clock.name << " " << clock.root_pin << " " << clock.root_net << " "
        << point_text(clock.root) << "\n";
  for (const RootArrival& arrival : problem.root_arrivals)
    out << "root_arrival " << arrival.clock << " " << arrival.mode << " " << arrival.corner << " "
        << fixed(arrival.arrival) << " " << fixed(arrival.slew) << "\n";
  for (const RootProbe& probe : problem.root_probes)
    out << "root_probe " << probe.clock << " " << probe.mode << " " << probe.corner << " " << probe.probed << " "
        << fixed(probe.load, 4) << " " << fixed(probe.arrival) << " " << fixed(probe.slew) << "\n";
  for (const Sink& sink : problem.sinks)
    out << "sink " << sink.clock << " " << sink.instance << " " << sink.pin << " " << sink.master << " "
        << point_text(sink.pin_position) << " " << sink.side << " " << sink.orientation << " " << sink.layer
        << "\n";
  for (const SinkArc& arc : problem.sink_arcs)
    out << "sink_arc " << arc.instance << " " << arc.pin << " " << arc.corner << " " << fixed(arc.min_path)
        << " " << fixed(arc.max_path) << " " << fixed(arc.capacitance, 4) << "\n";
  for (const SinkArc& arc : problem.sink_arcs)
    if (arc.internal_skew >= 0)
      out << "sink_skew " << arc.instance << " " << arc.pin << " " << arc.corner << " " << fixed(arc.internal_skew)
          << "\n";
  for (const Tap& tap : problem.taps)
    out << "tap " << tap.clock << " " << tap.instance << " " << tap.pin << " " << point_text(tap.position) << " "
        << fixed(tap.capacitance, 4) << " " << tap.reason << "\n";
  for (const auto& net : problem.dont_touch) out << "dont_touch " << net << "\n";
  for (const PortCeiling& ceiling : problem.port_ceilings)
    out << "port_ceiling " << ceiling.instance << " " << ceiling.pin << " " << ceiling.mode << " " << ceiling.corner
        << " " << fixed(ceiling.arrival) << " " << ceiling.chip_port << "\n";
  for (const LatencyCeiling& ceiling : problem.latency_ceilings)
    out << "latency_ceiling " << ceiling.mode << " " << ceiling.corner << " " << fixed(ceiling.latency) << "\n";
  close_output(out, path);
}

// Stage table

StageTable read_stage_table(const std::string& path) {
  RecordReader reader(path, "sinope-stages");
  StageTable table;
  std::map<std::string, int> seen;
  std::vector<int> stage_lines;
  std::set<std::string> cells, layers;

  while (reader.next()) {
    const std::string& keyword = reader.keyword();
    if (keyword == "corner") {
      reader.expect(1);
      once(reader, seen);
      table.corner = reader.field(0);
    } else if (keyword == "wire") {
      reader.expect(4);
      const std::string& source = reader.field(3);
      if (source != "extracted" && source != "layer_rc") reader.fail("unknown wire source '" + source + "'");
      if (!layers.insert(reader.field(0)).second) reader.fail("duplicate wire layer " + reader.field(0));
      table.wires.push_back({reader.field(0), reader.non_negative(1), reader.non_negative(2), source});
    } else if (keyword == "cell") {
      if (reader.fields() != 10) reader.expect(6);
      if (!cells.insert(reader.field(0)).second) reader.fail("duplicate cell " + reader.field(0));
      CellInfo cell{reader.field(0), reader.non_negative(1), reader.non_negative(2), reader.positive(3),
                    reader.positive(4), reader.positive(5)};
      if (reader.fields() == 10) {
        cell.input_pin = {reader.non_negative(6), reader.non_negative(7)};
        cell.output_pin = {reader.non_negative(8), reader.non_negative(9)};
        for (const Point& pin : {cell.input_pin, cell.output_pin})
          if (pin.x > cell.width || pin.y > cell.height) reader.fail("pin centre outside the cell");
      }
      table.cells.push_back(cell);
    } else if (keyword == "stage") {
      reader.expect(7);
      StageEntry entry;
      entry.driver = reader.field(0);
      entry.input_slew = reader.non_negative(1);
      entry.fanout = reader.integer(2);
      if (entry.fanout < 1) reader.fail("fanout must be at least 1");
      entry.length = reader.non_negative(3);
      entry.load = reader.non_negative(4);
      entry.delay = reader.number(5);
      entry.output_slew = reader.non_negative(6);
      table.stages.push_back(entry);
      stage_lines.push_back(reader.line());
    } else {
      reader.fail("unknown keyword '" + keyword + "'");
    }
  }

  int end = reader.line();
  if (!seen.count("corner")) reader.fail_at(end, "missing corner record");
  if (table.wires.empty()) reader.fail_at(end, "missing wire record");
  if (table.cells.empty()) reader.fail_at(end, "missing cell record");
  if (table.stages.empty()) reader.fail_at(end, "missing stage record");
  for (size_t i = 0; i < table.stages.size(); ++i)
    if (!cells.count(table.stages[i].driver))
      reader.fail_at(stage_lines[i], "stage of unlisted cell " + table.stages[i].driver);
  return table;
}

void write_stage_table(const StageTable& table, const std::string& path) {
  std::ofstream out = open_output(path);
  out << "sinope-stages 1\n";
  out << "corner " << table.corner << "\n";
  for (const WireRc& wire : table.wires)
    out << "wire " << wire.layer << " " << general(wire.resistance) << " " << general(wire.capacitance) << " "
        << wire.source << "\n";
  for (const CellInfo& cell : table.cells) {
    out << "cell " << cell.master << " " << fixed(cell.input_capacitance, 4) << " " << fixed(cell.area, 4) << " "
        << fixed(cell.width) << " " << fixed(cell.height) << " " << fixed(cell.max_capacitance, 3);
    if (cell.input_pin.x >= 0)
      out << " " << point_text(cell.input_pin) << " " << point_text(cell.output_pin);
    out << "\n";
  }
  for (const StageEntry& stage : table.stages)
    out << "stage " << stage.driver << " " << fixed(stage.input_slew) << " " << stage.fanout << " "
        << fixed(stage.length) << " " << fixed(stage.load, 4) << " " << fixed(stage.delay) << " "
        << fixed(stage.output_slew) << "\n";
  close_output(out, path);
}

// Change list

namespace {

struct ChangeShape {
  size_t fields;
  std::vector<size_t> numbers;
  int orientation = -1;
};

const std::map<std::string, ChangeShape> change_shapes = {
    {"add_inst", {5, {2, 3}, 4}},   {"move_inst", {4, {1, 2}, 3}}, {"swap_master", {2, {}}},
    {"remove_inst", {1, {}}},       {"add_net", {1, {}}},          {"remove_net", {1, {}}},
    {"connect", {3, {}}},           {"disconnect", {2, {}}},       {"set_ndr", {2, {}}},
    {"add_guide", {6, {2, 3, 4, 5}}}, {"remove_guides", {1, {}}},
};

}  // namespace

ChangeList read_change_list(const std::string& path) {
  RecordReader reader(path, "sinope-changes");
  ChangeList list;
  bool design = false;
  while (reader.next()) {
    const std::string& keyword = reader.keyword();
    if (keyword == "design") {
      reader.expect(1);
      if (design) reader.fail("second design record");
      if (!list.changes.empty()) reader.fail("design record after the first change");
      design = true;
      list.design = reader.field(0);
      continue;
    }
    auto shape = change_shapes.find(keyword);
    if (shape == change_shapes.end()) reader.fail("unknown keyword '" + keyword + "'");
    if (!design) reader.fail("change before the design record");
    reader.expect(shape->second.fields);
    for (size_t index : shape->second.numbers) reader.number(index);
    if (shape->second.orientation >= 0 && !orientations.count(reader.field(shape->second.orientation)))
      reader.fail("bad orientation '" + reader.field(shape->second.orientation) + "'");
    Change change;
    change.keyword = keyword;
    for (size_t i = 0; i < reader.fields(); ++i) change.fields.push_back(reader.field(i));
    change.line = reader.line();
    list.changes.push_back(change);
  }
  if (!design) reader.fail_at(reader.line(), "missing design record");
  return list;
}

std::vector<Change> read_changes(const std::string& path) { return read_change_list(path).changes; }

void write_changes(const std::vector<Change>& changes, const std::string& design, const std::string& path) {
  for (const Change& change : changes) {
    auto shape = change_shapes.find(change.keyword);
    if (shape == change_shapes.end()) throw InputError(path + ":0: unknown change " + change.keyword);
    if (change.fields.size() != shape->second.fields)
      throw InputError(path + ":0: wrong field count in " + change.keyword);
  }
  std::ofstream out = open_output(path);
  out << "sinope-changes 1\n";
  out << "design " << design << "\n";
  for (const Change& change : changes) {
    out << change.keyword;
    for (const auto& field : change.fields) out << " " << field;
    out << "\n";
  }
  close_output(out, path);
}

// Plan

Plan read_plan(const std::string& path) {
  RecordReader reader(path, "sinope-plan", "2");
  Plan plan;
  static const std::set<std::string> kinds = {"root", "tree", "repeater", "final"};
  while (reader.next()) {
    const std::string& keyword = reader.keyword();
    if (keyword == "target") {
      reader.expect(3);
      plan.targets.push_back({reader.field(0), reader.field(1), reader.number(2)});
    } else if (keyword == "level") {
      reader.expect(6);
      PlanLevel level{reader.field(0), reader.integer(1), reader.field(2), reader.field(3), reader.non_negative(4),
                      reader.integer(5)};
      if (level.index < 0) reader.fail("negative level index");
      if (!kinds.count(level.kind)) reader.fail("unknown level kind '" + level.kind + "'");
      if (level.fanout < 1) reader.fail("fanout must be at least 1");
      plan.levels.push_back(level);
    } else if (keyword == "node") {
      reader.expect(8);
      PlanNode node{reader.field(0), reader.field(1), reader.integer(2), reader.field(3),
                    {reader.number(4), reader.number(5)}, reader.field(6), reader.field(7)};
      if (!orientations.count(node.orientation)) reader.fail("bad orientation '" + node.orientation + "'");
      plan.nodes.push_back(node);
    } else if (keyword == "branch") {
      reader.expect(6);
      plan.branches.push_back({reader.field(0), reader.integer(1), reader.field(2), reader.field(3),
                               reader.field(4), reader.non_negative(5)});
    } else if (keyword == "segment") {
      reader.expect(6);
      plan.segments.push_back(
          {reader.field(0), reader.field(1), {reader.number(2), reader.number(3)}, {reader.number(4), reader.number(5)}});
    } else if (keyword == "predict") {
      reader.expect(7);
      plan.predictions.push_back({reader.field(0), reader.field(1), reader.field(2), reader.field(3),
                                  reader.number(4), reader.non_negative(5), reader.number(6)});
    } else if (keyword == "unbalanced") {
      reader.expect_at_least(4);
      plan.unbalanced.push_back({reader.field(0), reader.field(1), reader.field(2), reader.rest(3)});
    } else if (keyword == "ceiling") {
      reader.expect(5);
      const std::string& state = reader.field(4);
      if (state != "met" && state != "missed") reader.fail("ceiling state must be met or missed, found '" + state + "'");
      plan.ceilings.push_back({reader.field(0), reader.field(1), reader.number(2), reader.field(3), state == "met"});
    } else {
      reader.fail("unknown keyword '" + keyword + "'");
    }
  }
  return plan;
}

void write_plan(const Plan& plan, const std::string& path) {
  std::ofstream out = open_output(path);
  out << "sinope-plan 2\n";
  for (const PlanTarget& target : plan.targets)
    out << "target " << target.mode << " " << target.corner << " " << fixed(target.latency) << "\n";
  for (const PlanCeiling& ceiling : plan.ceilings)
    out << "ceiling " << ceiling.mode << " " << ceiling.corner << " " << fixed(ceiling.latency) << " " << ceiling.setter
        << " " << (ceiling.met ? "met" : "missed") << "\n";
  for (const PlanLevel& level : plan.levels)
    out << "level " << level.clock << " " << level.index << " " << level.kind << " " << level.cell << " "
        << fixed(level.length) << " " << level.fanout << "\n";
  for (const PlanNode& node : plan.nodes)
    out << "node " << node.clock << " " << node.name << " " << node.level << " " << node.cell << " "
        << point_text(node.position) << " " << node.orientation << " " << node.parent << "\n";
  for (const PlanBranch& branch : plan.branches)
    out << "branch " << branch.clock << " " << branch.level << " " << branch.net << " " << branch.driver << " "
        << branch.load << " " << fixed(branch.length) << "\n";
  for (const PlanSegment& segment : plan.segments)
    out << "segment " << segment.net << " " << segment.layer << " " << point_text(segment.from) << " "
        << point_text(segment.to) << "\n";
  for (const Prediction& prediction : plan.predictions)
    out << "predict " << prediction.instance << " " << prediction.pin << " " << prediction.mode << " "
        << prediction.corner << " " << fixed(prediction.arrival) << " " << fixed(prediction.slew) << " "
        << fixed(prediction.latency) << "\n";
  for (const UnbalancedPath& path_record : plan.unbalanced)
    out << "unbalanced " << path_record.clock << " " << path_record.port << " " << path_record.reason << " "
        << (path_record.detail.empty() ? "-" : path_record.detail) << "\n";
  close_output(out, path);
}

// Measurements

Measurements read_measurements(const std::string& path) {
  RecordReader reader(path, "sinope-measure", "2");
  Measurements measurements;
  while (reader.next()) {
    const std::string& keyword = reader.keyword();
    if (keyword == "measure") {
      reader.expect(6);
      measurements.measures.push_back({reader.field(0), reader.field(1), reader.field(2), reader.field(3),
                                       reader.number(4), reader.non_negative(5)});
    } else if (keyword == "routed") {
      reader.expect(4);
      measurements.routed.push_back({reader.field(0), reader.field(1), reader.field(2), reader.non_negative(3)});
    } else if (keyword == "limits") {
      reader.expect(4);
      int slew = reader.integer(2), capacitance = reader.integer(3);
      if (slew < 0 || capacitance < 0) reader.fail("negative violation count");
      measurements.limits.push_back({reader.field(0), reader.field(1), slew, capacitance});
    } else if (keyword == "port_ceiling") {
      reader.expect(6);
      measurements.port_ceilings.push_back({reader.field(0), reader.field(1), reader.field(2), reader.field(3),
                                            reader.number(4), reader.field(5)});
    } else {
      reader.fail("unknown keyword '" + keyword + "'");
    }
  }
  return measurements;
}

void write_measurements(const Measurements& measurements, const std::string& path) {
  std::ofstream out = open_output(path);
  out << "sinope-measure 2\n";
  for (const Measure& measure : measurements.measures)
    out << "measure " << measure.instance << " " << measure.pin << " " << measure.mode << " " << measure.corner
        << " " << fixed(measure.arrival) << " " << fixed(measure.slew) << "\n";
  for (const RoutedBranch& routed : measurements.routed)
    out << "routed " << routed.net << " " << routed.driver << " " << routed.load << " " << fixed(routed.length)
        << "\n";
  for (const LimitCount& limit : measurements.limits)
    out << "limits " << limit.mode << " " << limit.corner << " " << limit.slew << " " << limit.capacitance << "\n";
  for (const PortCeiling& ceiling : measurements.port_ceilings)
    out << "port_ceiling " << ceiling.instance << " " << ceiling.pin << " " << ceiling.mode << " " << ceiling.corner
        << " " << fixed(ceiling.arrival) << " " << ceiling.chip_port << "\n";
  close_output(out, path);
}

}  // namespace sinope
