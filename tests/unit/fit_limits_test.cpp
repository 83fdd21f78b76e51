// Root arrivals and insertion ceilings
#include <algorithm>
#include <cmath>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <regex>
#include <set>
#include <sstream>
#include <string>

#include "check.h"
#include "planner.h"
#include "root_routes.h"

using namespace sinope;
using namespace root_routes;

namespace {

// Probe loads in fF of every corner: P1 is the largest input capacitance of
// the synthetic tables' cells (BUFx12f, 1.6 fF), P2 adds 60 um of their
// 0.18 fF/um wire
const double probe_one = 1.6, probe_two = 1.6 + 60 * 0.18;

// Change of clk2's root arrival, in ps at P1 and P2, that a load on clk's
// root net makes in the coupled case, per corner; slews do not move
const std::map<std::string, std::pair<double, double>> coupled = {{"ss", {8.0, 40.0}}, {"ff", {4.0, 20.0}}};

// Port ceilings of the ceiling cases: latest arrivals in ps at func ss and
// the chip ports whose paths set them, and u_p0's insertion delay at SS
// (arcs 300 to 330 ps, so their midrange)
const double ceiling_p0 = 200.0, ceiling_p1 = 210.0, insertion_ss = 315.0;

// Configured ceiling at func ss of the two-clock case, between its least
// target (570.8 ps when this case was written) plus the 7.5 ps limit and the
// raise of 20 ps that today's fit keeps
const double configured_ss = 584.0;

// Problem file of version 2 with the given records added
Problem version_two(const Problem& problem, const std::vector<std::string>& records, const std::string& name) {
  std::string path = (std::filesystem::current_path() / (name + ".problem")).string();
  write_problem(problem, path);
  std::ifstream in(path);
  std::vector<std::string> lines;
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  in.close();
  CHECK(!lines.empty());
  lines.front() = "sinope-problem 2";
  lines.insert(lines.end(), records.begin(), records.end());
  std::ofstream out(path);
  for (const std::string& line : lines) out << line << "\n";
  out.close();
  return read_problem(path);
}

std::string fixed3(double value) {
  std::ostringstream text;
  text.setf(std::ios::fixed);
  text.precision(3);
  text << value;
  return text.str();
}

// Root probes of the two-clock case: clk's own net moves its root, clk2's
// own net moves nothing, clk2's net never moves clk, and clk's net moves
// clk2 by `coupled` when `coupling` is set
std::vector<std::string> root_probes(bool coupling) {
  std::map<std::string, std::pair<double, double>> bare = {{"clk ss", {80, 22}}, {"clk ff", {45, 13}},
                                                           {"clk2 ss", {90, 22}}, {"clk2 ff", {50, 13}}};
  std::vector<std::string> records;
  for (std::string corner : {"ss", "ff"})
    for (std::string clock : {"clk", "clk2"})
      for (std::string probed : {"clk", "clk2"})
        for (int which = 0; which < 2; ++which) {
          auto [arrival, slew] = bare[clock + " " + corner];
          double load = which == 0 ? probe_one : probe_two;
          if (clock == "clk" && probed == "clk") {
            arrival += which == 0 ? 6 : 40;
            slew += which == 0 ? 2 : 8;
          }
          if (coupling && clock == "clk2" && probed == "clk")
            arrival += which == 0 ? coupled.at(corner).first : coupled.at(corner).second;
          records.push_back("root_probe " + clock + " func " + corner + " " + probed + " " + fixed3(load) + " " +
                            fixed3(arrival) + " " + fixed3(slew));
        }
  return records;
}

// Change that probes of (0, P1, P2) give at a load, linear between them and
// along the last piece beyond P2
double probed_change(double load, std::pair<double, double> change) {
  if (load <= probe_one) return load / probe_one * change.first;
  return change.first + (load - probe_one) / (probe_two - probe_one) * (change.second - change.first);
}

struct Planned {
  Problem problem;
  std::vector<StageTable> tables;
  Plan plan;
  std::vector<std::string> log;
};

Planned plan_logged(const Problem& problem, const std::string& what) {
  Planned out;
  out.problem = problem;
  out.tables = synthesize({}).second;
  PlanOptions options;
  std::vector<std::string>* log = &out.log;
  options.progress = [log](const std::string& line) { log->push_back(line); };
  std::cout << "unit: planning " << what << std::endl;
  out.plan = plan_trunk(out.problem, out.tables, options).plan;
  for (const std::string& line : out.log)
    if (line.rfind("fit: least target", 0) == 0 || line.rfind("warning:", 0) == 0 || line.rfind("unbalanced", 0) == 0)
      std::cout << "unit: " << line << std::endl;
  return out;
}

// The two-clock case with clk2's root net dont-touch, so that clk2's ports
// stay on it and are predicted at its root's arrival, and port ceilings on
// clk's ports far below any target
Problem held_problem(bool coupling) {
  Problem problem = two_clock_problem(56.0, 60.0);
  problem.dont_touch.push_back("clk2_root");
  std::vector<std::string> records = root_probes(coupling);
  records.push_back("port_ceiling u_p0 clk func ss " + fixed3(ceiling_p0) + " in_data0");
  records.push_back("port_ceiling u_p1 clk func ss " + fixed3(ceiling_p1) + " in_data1");
  return version_two(problem, records, coupling ? "held_coupled" : "held_apart");
}

const Planned& held_apart() {
  static const Planned planned = plan_logged(held_problem(false), "two clocks, clk2 held on its root net");
  return planned;
}

const Planned& held_coupled() {
  static const Planned planned =
      plan_logged(held_problem(true), "two clocks, clk2 held on its root net and moved by clk's");
  return planned;
}

// Plan's ceiling records as written, by mode and corner
std::map<std::string, std::vector<std::string>> ceiling_records(const Plan& plan, const std::string& name) {
  std::string path = (std::filesystem::current_path() / (name + ".plan")).string();
  write_plan(plan, path);
  std::ifstream in(path);
  std::map<std::string, std::vector<std::string>> records;
  for (std::string line; std::getline(in, line);) {
    std::istringstream fields(line);
    std::vector<std::string> each;
    for (std::string field; fields >> field;) each.push_back(field);
    if (!each.empty() && each.front() == "ceiling") {
      std::cout << "unit: " << line << std::endl;
      CHECK_MSG(each.size() == 6, "ceiling record of " + std::to_string(each.size() - 1) + " fields: " + line);
      records[each[1] + " " + each[2]] = each;
    }
  }
  return records;
}

bool warned(const std::vector<std::string>& log, const std::vector<std::string>& words) {
  for (const std::string& line : log) {
    if (line.rfind("warning:", 0) != 0) continue;
    bool all = true;
    for (const std::string& word : words) all = all && std::regex_search(line, std::regex("\\b" + word + "\\b"));
    if (all) return true;
  }
  return false;
}

}  // namespace

// Two roots share the mux: a load on clk's root net moves clk2's root, a
// load on clk2's net moves nothing. clk2's root net is dont-touch, so its
// ports are predicted from its root. Planned once with clk2 unmoved by
// clk's net and once moved by 8 and 40 ps (SS) at P1 and P2, clk's plan
// must stay the same and clk2's ports must move by what the probes give at
// the load of clk's first root cell and the wire to it, piecewise linear.
TEST_CASE("fit_limits.root_probe_per_net") {
  const Planned& apart = held_apart();
  const Planned& coupling = held_coupled();

  // load on clk's root net, from its first root cell and the wire to it
  std::map<std::string, double> load;
  const PlanBranch* first = nullptr;
  for (const PlanBranch& branch : coupling.plan.branches)
    if (branch.clock == "clk" && branch.driver == "-") first = &branch;
  CHECK_MSG(first, "no branch of clk from its root pin");
  std::string cell;
  for (const PlanNode& node : coupling.plan.nodes)
    if (node.name == first->load) cell = node.cell;
  CHECK_MSG(!cell.empty(), "clk's root pin drives " + first->load + ", which is no planned cell");
  for (const UnbalancedPath& path : coupling.plan.unbalanced)
    CHECK_MSG(path.clock != "clk", path.port + " is left on clk's root net, so the case proves nothing");
  for (size_t c = 0; c < coupling.problem.corners.size(); ++c) {
    const StageTable& table = coupling.tables[c];
    double input = -1;
    for (const CellInfo& info : table.cells)
      if (info.master == cell) input = info.input_capacitance;
    CHECK_MSG(input > 0 && !table.wires.empty(), "no input capacitance or wire in the table for " + cell);
    load[table.corner] = input + first->length * table.wires.front().capacitance;
    std::cout << "unit: clk's root net carries " << cell << " and " << first->length << " um, "
              << load[table.corner] << " fF at " << table.corner << std::endl;
  }

  // compare the predictions of the two plans port by port
  std::map<std::string, double> before;
  for (const Prediction& prediction : apart.plan.predictions)
    before[prediction.instance + " " + prediction.mode + " " + prediction.corner] = prediction.arrival;
  int compared = 0;
  for (const Prediction& prediction : coupling.plan.predictions) {
    std::string key = prediction.instance + " " + prediction.mode + " " + prediction.corner;
    CHECK_MSG(before.count(key), "no prediction of " + key + " without the coupling");
    bool moved = prediction.instance == "u_p2" || prediction.instance == "u_p3";
    double expected = moved ? probed_change(load[prediction.corner], coupled.at(prediction.corner)) : 0;
    double shift = prediction.arrival - before[key];
    std::cout << "unit: " << key << " moved " << shift << " ps, expected " << expected << std::endl;
    CHECK_MSG(std::fabs(shift - expected) <= 0.02,
              key + " moved " + check::show(shift) + " ps, expected " + check::show(expected));
    ++compared;
  }
  CHECK_EQ(compared, 8);
}

// A problem holds either no root_probe or two for every clock, mode,
// corner and probed clock: with one record missing it is refused
TEST_CASE("fit_limits.root_probe_complete") {
  Problem problem = two_clock_problem(56.0, 60.0);
  std::vector<std::string> records = root_probes(true);
  Problem whole = version_two(problem, records, "probes_whole");
  CHECK_EQ(whole.clocks.size(), size_t{2});
  records.pop_back();
  bool refused = false;
  try {
    version_two(problem, records, "probes_short");
  } catch (const InputError& error) {
    refused = true;
    std::cout << "unit: refused: " << error.what() << std::endl;
    CHECK_MSG(std::string(error.what()).find("root_probe") != std::string::npos,
              std::string("refused for another reason: ") + error.what());
  }
  CHECK_MSG(refused, "a problem with a root_probe record missing was read");
}

// Port ceilings far below the least target: the plan keeps the least
// target, warns for each port over its ceiling with the chip port that sets
// it, and marks the ceiling of func ss missed, set by u_p0/clk at its latest
// arrival plus its insertion delay. func ff has no ceiling.
TEST_CASE("fit_limits.ceiling_below_least_target") {
  const Planned& planned = held_apart();
  std::map<std::string, std::vector<std::string>> records = ceiling_records(planned.plan, "held_apart");
  CHECK_MSG(records.count("func ss"), "no ceiling record for func ss");
  CHECK_MSG(!records.count("func ff"), "a ceiling record for func ff, which has no ceiling");
  const std::vector<std::string>& record = records["func ss"];
  CHECK_NEAR(std::stod(record[3]), ceiling_p0 + insertion_ss, 1e-3);
  CHECK_EQ(record[4], std::string("u_p0/clk"));
  CHECK_EQ(record[5], std::string("missed"));
  CHECK_MSG(warned(planned.log, {"u_p0/clk", "func", "ss", "in_data0"}), "no warning for u_p0/clk over its ceiling");
  CHECK_MSG(warned(planned.log, {"u_p1/clk", "func", "ss", "in_data1"}), "no warning for u_p1/clk over its ceiling");
  for (const Prediction& prediction : planned.plan.predictions)
    if (prediction.instance == "u_p0" && prediction.mode == "func" && prediction.corner == "ss")
      CHECK_MSG(prediction.arrival > ceiling_p0, "u_p0/clk is predicted under its ceiling, so the case proves nothing");
}

// A configured ceiling at func ss that the least target meets with room
// for the limit but that today's kept raise of 20 ps passes: no raised
// target over the ceiling less the limit is scored, every port is predicted
// within the ceiling, and the record says so.
TEST_CASE("fit_limits.ceiling_cuts_raise") {
  Problem problem = two_clock_problem(56.0, 60.0);
  problem = version_two(problem, {"latency_ceiling func ss " + fixed3(configured_ss)}, "ceiling_config");
  Planned planned = plan_logged(problem, "two clocks under a configured ceiling");

  // check that the least target leaves room for the limit (7.5 ps at SS)
  std::regex pattern("fit: least target func ([0-9.]+) ([0-9.]+)");
  std::smatch found;
  double least = -1;
  for (const std::string& line : planned.log)
    if (std::regex_search(line, found, pattern)) least = std::stod(found[1]);
  CHECK_MSG(least > 0, "the log gives no least target");
  CHECK_MSG(least + 7.5 <= configured_ss, "the least target " + check::show(least) +
                                             " ps leaves no room under the ceiling, so the case proves nothing");

  std::map<std::string, std::vector<std::string>> records = ceiling_records(planned.plan, "ceiling_config");
  CHECK_MSG(records.count("func ss"), "no ceiling record for func ss");
  const std::vector<std::string>& record = records["func ss"];
  CHECK_NEAR(std::stod(record[3]), configured_ss, 1e-3);
  CHECK_EQ(record[4], std::string("config"));
  CHECK_EQ(record[5], std::string("met"));
  for (const Prediction& prediction : planned.plan.predictions)
    if (prediction.mode == "func" && prediction.corner == "ss")
      CHECK_MSG(prediction.latency <= configured_ss, prediction.instance + " predicted at " +
                                                         check::show(prediction.latency) + " ps, over the ceiling");
}
