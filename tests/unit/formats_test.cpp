// File reader and stage table cases
#include <algorithm>
#include <filesystem>
#include <fstream>
#include <map>
#include <regex>
#include <sstream>

#include "check.h"
#include "planner.h"

using namespace sinope;

namespace {

std::string scratch(const std::string& name) {
  std::filesystem::path folder = std::filesystem::current_path() / "unit_files";
  std::filesystem::create_directories(folder);
  return (folder / name).string();
}

void write_text(const std::string& path, const std::string& text) {
  std::ofstream file(path);
  file << text;
}

std::string first_line(const std::string& path) {
  std::ifstream file(path);
  std::string line;
  std::getline(file, line);
  return line;
}

std::string read_text(const std::string& path) {
  std::ifstream file(path);
  std::stringstream text;
  text << file.rdbuf();
  return text.str();
}

// The error must name the file and the line
void check_names_line(const InputError& error, const std::string& path, int line) {
  std::string message = error.what();
  CHECK_MSG(message.find(std::filesystem::path(path).filename().string()) != std::string::npos,
            "no file name in: " + message);
  std::regex number("(^|[^0-9])" + std::to_string(line) + "([^0-9]|$)");
  CHECK_MSG(std::regex_search(message, number),
            "no line " + std::to_string(line) + " in: " + message);
}

// Writes header and body to a file and expects the reader to refuse the line
template <typename Reader>
void check_rejects(Reader reader, const std::string& name, const std::string& text, int line) {
  std::string path = scratch(name);
  write_text(path, text);
  CHECK_THROWS_AS(reader(path), InputError, check_names_line(error, path, line));
}

std::vector<Change> sample_changes() {
  std::vector<std::vector<std::string>> records = {
      {"add_net", "sinope_n0"},
      {"add_inst", "sinope_b0", "BUFx4_ASAP7_75t_R", "12.960", "30.240", "N"},
      {"move_inst", "sinope_b0", "13.176", "30.240", "FS"},
      {"swap_master", "sinope_b0", "BUFx8_ASAP7_75t_R"},
      {"connect", "sinope_n0", "sinope_b0", "Y"},
      {"disconnect", "u_fec1", "clk"},
      {"set_ndr", "sinope_n0", "sinope_trunk"},
      {"add_guide", "sinope_n0", "M6", "10.000", "20.000", "30.000", "21.080"},
      {"remove_guides", "sinope_n0"},
      {"remove_inst", "sinope_b9"},
      {"remove_net", "sinope_n9"},
  };
  std::vector<Change> changes;
  for (auto& record : records) {
    Change change;
    change.keyword = record[0];
    change.fields.assign(record.begin() + 1, record.end());
    changes.push_back(change);
  }
  return changes;
}

std::vector<Change> without_design(const std::vector<Change>& changes) {
  std::vector<Change> kept;
  for (const Change& change : changes)
    if (change.keyword != "design") kept.push_back(change);
  return kept;
}

// Header of the change list format, as the writer spells it
std::string changes_header() {
  std::string path = scratch("header.changes");
  write_changes({}, "chip_small", path);
  return first_line(path);
}

}  // namespace

TEST_CASE("formats.changes_round_trip") {
  std::string path = scratch("round_trip.changes");
  write_changes(sample_changes(), "chip_small", path);

  std::istringstream header(first_line(path));
  std::string format, version, rest;
  header >> format >> version >> rest;
  CHECK_MSG(!format.empty() && version == "1" && rest.empty(), "header " + first_line(path));
  CHECK_MSG(read_text(path).find("\ndesign chip_small\n") != std::string::npos,
            "no design record");

  std::vector<Change> read = without_design(read_changes(path));
  std::vector<Change> expected = sample_changes();
  CHECK_EQ(read.size(), expected.size());
  for (size_t i = 0; i < expected.size(); ++i) {
    CHECK_EQ(read[i].keyword, expected[i].keyword);
    CHECK_EQ(read[i].fields.size(), expected[i].fields.size());
    for (size_t j = 0; j < expected[i].fields.size(); ++j)
      CHECK_EQ(read[i].fields[j], expected[i].fields[j]);
    if (i > 0) CHECK(read[i].line > read[i - 1].line);
  }
}

// Comments and blank lines are skipped, and each record keeps its line
TEST_CASE("formats.changes_lines") {
  std::string path = scratch("lines.changes");
  write_text(path, changes_header() + "\n# trunk of clk\ndesign chip_small\n\nadd_net sinope_n0\n" +
                       "connect sinope_n0 u_fft0 clk  # first port\n");
  std::vector<Change> read = without_design(read_changes(path));
  CHECK_EQ(read.size(), size_t(2));
  CHECK_EQ(read[0].keyword, std::string("add_net"));
  CHECK_EQ(read[0].line, 5);
  CHECK_EQ(read[1].line, 6);
  CHECK_EQ(read[1].fields.size(), size_t(3));
}

TEST_CASE("formats.changes_malformed") {
  std::string head = changes_header() + "\ndesign chip_small\nadd_net sinope_n0\n";
  auto reader = [](const std::string& path) { return read_changes(path); };
  check_rejects(reader, "unknown.changes", head + "add_cell sinope_b1 BUFx4_ASAP7_75t_R 1.000 2.000 N\n", 4);
  check_rejects(reader, "missing.changes", head + "connect sinope_n0 sinope_b0\n", 4);
  check_rejects(reader, "extra.changes", head + "add_net sinope_n1\nremove_net sinope_n0 sinope_n1\n", 5);
  check_rejects(reader, "number.changes", head + "add_inst sinope_b1 BUFx4_ASAP7_75t_R 12.9x 30.240 N\n", 4);
  check_rejects(reader, "word.changes", head + "add_guide sinope_n0 M6 10.000 20.000 abc 21.000\n", 4);
  check_rejects(reader, "short_guide.changes", head + "add_guide sinope_n0 M6 10.000 20.000 30.000\n", 4);
  check_rejects(reader, "long_move.changes", head + "move_inst sinope_b0 1.000 2.000 N N\n", 4);
}

// A change list starts with its design record
TEST_CASE("formats.changes_design_first") {
  check_rejects([](const std::string& path) { return read_changes(path); }, "nodesign.changes",
                changes_header() + "\nadd_net sinope_n0\n", 2);
}

TEST_CASE("formats.problem_round_trip") {
  Problem problem;
  problem.design = "chip_small";
  problem.die = {0, 0, 240.5, 180.25};
  problem.core = {2.16, 2.16, 238.34, 178.09};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func", "test"};
  problem.obstacles = {{"partition", "u_fft0", {20, 20, 90, 90}},
                       {"halo", "u_fft0", {18, 18, 92, 92}},
                       {"macro", "u_ram", {100, 10, 108.4, 52}},
                       {"route_blockage", "rb0", {120, 0, 130, 5}},
                       {"place_blockage", "pb0", {0, 100, 10, 110}},
                       {"fixed_cell", "u_div", {110, 110, 110.54, 110.27}}};
  problem.clocks = {{"clk", "u_mux/Y", "clk_root", {110.2, 100.135}},
                    {"clk_div2", "u_div_buf/Y", "clk_div2_root", {112.5, 100.405}}};
  for (const char* clock : {"clk", "clk_div2"})
    for (const char* mode : {"func", "test"})
      for (const char* corner : {"ss", "ff"})
        problem.root_arrivals.push_back({clock, mode, corner, 80.5, 21.25});
  problem.root_arrivals[6].arrival = 45.125;
  problem.sinks = {{"clk", "u_fft0", "clk", "fft_part", {55.5, 90}, 'N', "N", "M4"},
                   {"clk", "u_fft1", "clk", "fft_part", {160, 55.5}, 'W', "FE", "M5"}};
  problem.sink_arcs = {{"u_fft0", "clk", "ss", 290.25, 310.75, 4.5},
                       {"u_fft0", "clk", "ff", 160.5, 171, 4.25},
                       {"u_fft1", "clk", "ss", 290.5, 311, 4.5},
                       {"u_fft1", "clk", "ff", 160.75, 171.25, 4.25}};
  problem.taps = {{"clk", "u_div", "CLK", {111, 110.1}, 0.6, "divider"},
                  {"clk", "u_reg", "CLK", {50, 150}, 0.55, "top_register"}};
  problem.dont_touch = {"test_clk_in", "test_mode"};

  std::string path = scratch("round_trip.problem");
  write_problem(problem, path);
  CHECK_EQ(first_line(path), std::string("sinope-problem 2"));
  Problem read = read_problem(path);

  CHECK_EQ(read.design, problem.design);
  CHECK_NEAR(read.die.x1, 240.5, 1e-9);
  CHECK_NEAR(read.die.y1, 180.25, 1e-9);
  CHECK_NEAR(read.core.x0, 2.16, 1e-9);
  CHECK_NEAR(read.core.y1, 178.09, 1e-9);
  CHECK_NEAR(read.row_height, 0.27, 1e-9);
  CHECK_NEAR(read.site_width, 0.054, 1e-9);
  CHECK_NEAR(read.row_origin.y, 2.16, 1e-9);
  CHECK_NEAR(read.gcell, 2.16, 1e-9);
  CHECK(read.corners == problem.corners);
  CHECK(read.modes == problem.modes);
  CHECK_EQ(read.obstacles.size(), problem.obstacles.size());
  for (size_t i = 0; i < problem.obstacles.size(); ++i) {
    CHECK_EQ(read.obstacles[i].kind, problem.obstacles[i].kind);
    CHECK_EQ(read.obstacles[i].name, problem.obstacles[i].name);
    CHECK_NEAR(read.obstacles[i].box.x1, problem.obstacles[i].box.x1, 1e-9);
    CHECK_NEAR(read.obstacles[i].box.y1, problem.obstacles[i].box.y1, 1e-9);
  }
  CHECK_EQ(read.clocks.size(), size_t(2));
  CHECK_EQ(read.clocks[1].root_pin, std::string("u_div_buf/Y"));
  CHECK_EQ(read.clocks[1].root_net, std::string("clk_div2_root"));
  CHECK_NEAR(read.clocks[1].root.y, 100.405, 1e-9);
  CHECK_EQ(read.root_arrivals.size(), size_t(8));
  CHECK_EQ(read.root_arrivals[6].clock, std::string("clk_div2"));
  CHECK_EQ(read.root_arrivals[6].mode, std::string("test"));
  CHECK_EQ(read.root_arrivals[6].corner, std::string("ss"));
  CHECK_NEAR(read.root_arrivals[6].arrival, 45.125, 1e-9);
  CHECK_EQ(read.sinks.size(), size_t(2));
  CHECK_EQ(read.sinks[1].side, 'W');
  CHECK_EQ(read.sinks[1].orientation, std::string("FE"));
  CHECK_EQ(read.sinks[1].layer, std::string("M5"));
  CHECK_EQ(read.sinks[1].master, std::string("fft_part"));
  CHECK_NEAR(read.sinks[1].pin_position.y, 55.5, 1e-9);
  CHECK_EQ(read.sink_arcs.size(), size_t(4));
  CHECK_NEAR(read.sink_arcs[0].max_path, 310.75, 1e-9);
  CHECK_NEAR(read.sink_arcs[1].capacitance, 4.25, 1e-9);
  CHECK_EQ(read.taps.size(), size_t(2));
  CHECK_EQ(read.taps[1].reason, std::string("top_register"));
  CHECK_NEAR(read.taps[0].capacitance, 0.6, 1e-9);
  CHECK(read.dont_touch == problem.dont_touch);
}

TEST_CASE("formats.problem_malformed") {
  std::string head = "sinope-problem 2\ndesign chip_small\ndie 0 0 240 180\n";
  auto reader = [](const std::string& path) { return read_problem(path); };
  check_rejects(reader, "unknown.problem", head + "sinc clk u_fft0 clk fft_part 55.5 90 N N M4\n", 4);
  check_rejects(reader, "missing.problem", head + "obstacle partition u_fft0 20 20 90\n", 4);
  check_rejects(reader, "extra.problem", head + "gcell 2.16 4\n", 4);
  check_rejects(reader, "number.problem", head + "core 2.16 2.16 abc 178.09\n", 4);
  check_rejects(reader, "sink.problem",
                head + "corner ss\nsink_arc u_fft0 clk ss 290.25 310.75\n", 5);
  check_rejects(reader, "noheader.problem", "design chip_small\ndie 0 0 240 180\n", 1);
  check_rejects(reader, "version.problem", "sinope-problem 9\ndesign chip_small\n", 1);
  check_rejects(reader, "version_one.problem", "sinope-problem 1\ndesign chip_small\n", 1);
  check_rejects(reader, "probe_fields.problem", head + "root_arrival clk func ss 80.5 21.25 2.1857 90.1 24.0\n", 4);
  check_rejects(reader, "ceiling_fields.problem", head + "port_ceiling u_fft0 clk func ss 584.5\n", 4);
  check_rejects(reader, "ceiling_state.problem", head + "latency_ceiling func ss -5\n", 4);
}

namespace {

// Problem of two clocks, one mode and two corners, probed at 2.1857 and
// 8.1857 fF on each root net; the skip argument leaves out one probe
std::string probed_problem(int skip) {
  std::string text = "sinope-problem 2\ndesign chip_small\ndie 0 0 240 180\ncore 2 2 238 178\n"
                     "rows 0.27 0.054 2 2\ngcell 2.16\ncorner ss\ncorner ff\nmode func\n"
                     "clock clk u_mux/Y clk_root 110 100\nclock clk_div2 u_div_buf/Y clk_div2_root 112 100\n";
  for (const char* clock : {"clk", "clk_div2"})
    for (const char* corner : {"ss", "ff"}) text += std::string("root_arrival ") + clock + " func " + corner + " 30 10\n";
  int count = 0;
  for (const char* clock : {"clk", "clk_div2"})
    for (const char* corner : {"ss", "ff"})
      for (const char* probed : {"clk", "clk_div2"})
        for (const char* load : {"2.1857", "8.1857"})
          if (count++ != skip)
            text += std::string("root_probe ") + clock + " func " + corner + " " + probed + " " + load + " 40 12\n";
  return text;
}

}  // namespace

TEST_CASE("formats.root_probes") {
  std::string path = scratch("probed.problem");
  {
    std::ofstream out(path);
    out << probed_problem(-1) << "port_ceiling u_fft0 clk func ss 584.500 fft0_in_valid\n"
        << "latency_ceiling func ss 900\nsink clk u_fft0 clk fft_part 55.5 90 N N M4\n"
        << "sink_arc u_fft0 clk ss 290 310 4.5\nsink_arc u_fft0 clk ff 160 171 4.2\n";
  }
  Problem problem = read_problem(path);
  CHECK_EQ(problem.root_probes.size(), size_t(16));
  CHECK_EQ(problem.root_probes[2].probed, std::string("clk_div2"));
  CHECK_NEAR(problem.root_probes[3].load, 8.1857, 1e-9);
  CHECK_EQ(problem.port_ceilings.size(), size_t(1));
  CHECK_NEAR(problem.port_ceilings[0].arrival, 584.5, 1e-9);
  CHECK_EQ(problem.port_ceilings[0].chip_port, std::string("fft0_in_valid"));
  CHECK_EQ(problem.latency_ceilings.size(), size_t(1));
  CHECK_NEAR(problem.latency_ceilings[0].latency, 900.0, 1e-9);

  // written and read again
  std::string again = scratch("probed_again.problem");
  write_problem(problem, again);
  Problem read = read_problem(again);
  CHECK_EQ(read.root_probes.size(), size_t(16));
  CHECK_NEAR(read.root_probes[3].load, 8.1857, 1e-9);
  CHECK_EQ(read.port_ceilings.size(), size_t(1));
  CHECK_EQ(read.latency_ceilings.size(), size_t(1));

  // one probe short, and a third load at a corner
  auto reader = [](const std::string& file) { return read_problem(file); };
  std::string short_path = scratch("probe_short.problem");
  {
    std::ofstream out(short_path);
    out << probed_problem(5);
  }
  bool refused = false;
  try {
    read_problem(short_path);
  } catch (const InputError& error) {
    refused = std::string(error.what()).find("root_probe") != std::string::npos;
  }
  CHECK_MSG(refused, "a problem one probe short was read");
  check_rejects(reader, "probe_third.problem", probed_problem(-1) + "root_probe clk func ss clk 4.0 40 12\n", 32);
}

TEST_CASE("formats.plan_ceiling") {
  Plan plan;
  plan.targets = {{"func", "ss", 700}};
  plan.ceilings = {{"func", "ss", 672.7, "u_fft0/clk", false}, {"func", "ff", 520, "config", true}};
  std::string path = scratch("ceiling.plan");
  write_plan(plan, path);
  CHECK_EQ(first_line(path), std::string("sinope-plan 2"));
  Plan read = read_plan(path);
  CHECK_EQ(read.ceilings.size(), size_t(2));
  CHECK_NEAR(read.ceilings[0].latency, 672.7, 1e-9);
  CHECK_EQ(read.ceilings[0].setter, std::string("u_fft0/clk"));
  CHECK(!read.ceilings[0].met);
  CHECK(read.ceilings[1].met);

  Measurements measurements;
  measurements.measures = {{"u_fft0", "clk", "func", "ss", 438.1, 20}};
  measurements.port_ceilings = {{"u_fft0", "clk", "func", "ss", 440.1, "fft0_in_valid"}};
  std::string measured = scratch("ceiling.measure");
  write_measurements(measurements, measured);
  CHECK_EQ(first_line(measured), std::string("sinope-measure 2"));
  Measurements back = read_measurements(measured);
  CHECK_EQ(back.port_ceilings.size(), size_t(1));
  CHECK_NEAR(back.port_ceilings[0].arrival, 440.1, 1e-9);

  auto reader = [](const std::string& file) { return read_plan(file); };
  check_rejects(reader, "version_one.plan", "sinope-plan 1\ntarget func ss 700\n", 1);
  check_rejects(reader, "state.plan", "sinope-plan 2\nceiling func ss 672.7 u_fft0/clk late\n", 2);
}

// Trilinear data: delay = 10 + 0.2 L + 5 C + 0.5 S + 0.01 L C, output slew =
// 8 + 0.1 L + 2 C + 0.3 S, on L = 0, 100, 300 um, C = 1, 3 fF, S = 10, 30 ps.
// Interpolation of a function linear in each axis is exact, so at (50, 2, 20)
// the delay is 10 + 10 + 10 + 10 + 1 = 41 and the slew 8 + 5 + 4 + 6 = 23.
StageTable sample_table() {
  StageTable table;
  table.corner = "ss";
  for (double length : {0.0, 100.0, 300.0})
    for (double load : {1.0, 3.0})
      for (double slew : {10.0, 30.0}) {
        StageEntry entry;
        entry.driver = "BUFx4_ASAP7_75t_R";
        entry.fanout = 2;
        entry.length = length;
        entry.load = load;
        entry.input_slew = slew;
        entry.delay = 10 + 0.2 * length + 5 * load + 0.5 * slew + 0.01 * length * load;
        entry.output_slew = 8 + 0.1 * length + 2 * load + 0.3 * slew;
        table.stages.push_back(entry);
      }
  return table;
}

TEST_CASE("formats.stage_lookup") {
  StageTable table = sample_table();
  auto middle = table.lookup("BUFx4_ASAP7_75t_R", 2, 50, 2, 20);
  CHECK(middle.has_value());
  CHECK_NEAR(middle->first, 41.0, 1e-9);
  CHECK_NEAR(middle->second, 23.0, 1e-9);

  // at L = 200 (halfway from 100 to 300), C = 3, S = 10:
  // 10 + 40 + 15 + 5 + 6 = 76 and 8 + 20 + 6 + 3 = 37
  auto far = table.lookup("BUFx4_ASAP7_75t_R", 2, 200, 3, 10);
  CHECK(far.has_value());
  CHECK_NEAR(far->first, 76.0, 1e-9);
  CHECK_NEAR(far->second, 37.0, 1e-9);

  // corner of the table: 10 + 60 + 15 + 15 + 9 = 109
  auto corner = table.lookup("BUFx4_ASAP7_75t_R", 2, 300, 3, 30);
  CHECK(corner.has_value());
  CHECK_NEAR(corner->first, 109.0, 1e-9);
}

TEST_CASE("formats.stage_no_extrapolation") {
  StageTable table = sample_table();
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, 301, 2, 20).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, -1, 2, 20).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, 50, 0.5, 20).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, 50, 3.5, 20).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, 50, 2, 40).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 2, 50, 2, 5).has_value());
  CHECK(!table.lookup("BUFx4_ASAP7_75t_R", 3, 50, 2, 20).has_value());
  CHECK(!table.lookup("BUFx12_ASAP7_75t_R", 2, 50, 2, 20).has_value());
}

TEST_CASE("formats.stage_round_trip") {
  StageTable table = sample_table();
  table.wires = {{"M6", 12.5, 0.182, "layer_rc"}, {"M7", 11.25, 0.175, "extracted"}};
  table.cells = {{"BUFx4_ASAP7_75t_R", 0.62, 0.087, 0.324, 0.27, 46.08}};
  std::string path = scratch("round_trip.stages");
  write_stage_table(table, path);
  StageTable read = read_stage_table(path);
  CHECK_EQ(read.corner, std::string("ss"));
  CHECK_EQ(read.wires.size(), size_t(2));
  CHECK_EQ(read.wires[1].source, std::string("extracted"));
  CHECK_NEAR(read.wires[0].capacitance, 0.182, 1e-9);
  CHECK_EQ(read.cells.size(), size_t(1));
  CHECK_NEAR(read.cells[0].width, 0.324, 1e-9);
  CHECK_NEAR(read.cells[0].max_capacitance, 46.08, 1e-9);
  CHECK_EQ(read.stages.size(), table.stages.size());
  auto middle = read.lookup("BUFx4_ASAP7_75t_R", 2, 50, 2, 20);
  CHECK(middle.has_value());
  CHECK_NEAR(middle->first, 41.0, 1e-6);
}

TEST_CASE("formats.stage_malformed") {
  std::string path = scratch("header.stages");
  write_stage_table(StageTable{"ss", {}, {}, {}}, path);
  std::string head = first_line(path) + "\ncorner ss\nwire M6 12.5 0.182 layer_rc\n";
  auto reader = [](const std::string& file) { return read_stage_table(file); };
  check_rejects(reader, "unknown.stages", head + "buffer BUFx4_ASAP7_75t_R 0.62\n", 4);
  check_rejects(reader, "missing.stages",
                head + "stage BUFx4_ASAP7_75t_R 10 2 100 1 41.5\n", 4);
  // a valid stage record follows, so that only the cell line can be at fault
  check_rejects(reader, "extra.stages",
                head + "cell BUFx4_ASAP7_75t_R 0.62 0.087 0.324 0.27 46.08 7\n"
                       "stage BUFx4_ASAP7_75t_R 10 2 100 1 41.5 20\n", 4);
  check_rejects(reader, "number.stages",
                head + "stage BUFx4_ASAP7_75t_R 10 two 100 1 41.5 20\n", 4);
  check_rejects(reader, "fanout.stages",
                head + "stage BUFx4_ASAP7_75t_R 10 2.5 100 1 41.5 20\n", 4);
}

namespace {

// Two ports on one clock with arcs at both corners
Problem two_port_problem() {
  Problem problem;
  problem.design = "chip_small";
  problem.die = {0, 0, 120, 60};
  problem.core = {2.16, 2.16, 117.84, 57.84};
  problem.row_height = 0.27;
  problem.site_width = 0.054;
  problem.row_origin = {2.16, 2.16};
  problem.gcell = 2.16;
  problem.corners = {"ss", "ff"};
  problem.modes = {"func"};
  problem.clocks = {{"clk", "u_mux/Y", "clk_root", {10, 30}}};
  problem.root_arrivals = {{"clk", "func", "ss", 80, 22}, {"clk", "func", "ff", 45, 13}};
  problem.sinks = {{"clk", "u_a", "clk", "part_a", {40, 20}, 'N', "N", "M5"},
                   {"clk", "u_b", "clk", "part_a", {90, 20}, 'N', "N", "M5"}};
  problem.sink_arcs = {{"u_a", "clk", "ss", 300, 332.5, 2.1},
                       {"u_a", "clk", "ff", 165, 182, 2.0},
                       {"u_b", "clk", "ss", 300, 332.5, 2.1},
                       {"u_b", "clk", "ff", 165, 182, 2.0}};
  return problem;
}

int line_count(const std::string& text) { return static_cast<int>(std::count(text.begin(), text.end(), '\n')); }

}  // namespace

// Optional internal skew per sink and corner, written back as given
TEST_CASE("formats.sink_skew_round_trip") {
  Problem problem = two_port_problem();
  problem.sink_arcs[0].internal_skew = 25.9;
  problem.sink_arcs[3].internal_skew = 0;
  std::string path = scratch("sink_skew.problem");
  write_problem(problem, path);
  std::string text = read_text(path);
  CHECK_MSG(text.find("\nsink_skew u_a clk ss 25.9") != std::string::npos, "no sink_skew of u_a at ss");
  CHECK_MSG(text.find("\nsink_skew u_b clk ff 0") != std::string::npos, "no sink_skew of u_b at ff");
  size_t records = 0;
  for (size_t at = text.find("\nsink_skew "); at != std::string::npos; at = text.find("\nsink_skew ", at + 1)) ++records;
  CHECK_EQ(records, size_t(2));

  // read back: two arcs with their skew, two that stand in with their span
  Problem read = read_problem(path);
  CHECK_EQ(read.sink_arcs.size(), size_t(4));
  std::map<std::string, double> skew;
  for (const SinkArc& arc : read.sink_arcs) skew[arc.instance + " " + arc.corner] = arc.skew();
  CHECK_NEAR(skew["u_a ss"], 25.9, 1e-9);
  CHECK_NEAR(skew["u_a ff"], 17.0, 1e-9);
  CHECK_NEAR(skew["u_b ss"], 32.5, 1e-9);
  CHECK_NEAR(skew["u_b ff"], 0.0, 1e-9);

  // a record typed by hand is read the same way
  write_text(path, text + "sink_skew u_b clk ss 12.25\n");
  read = read_problem(path);
  for (const SinkArc& arc : read.sink_arcs)
    if (arc.instance == "u_b" && arc.corner == "ss") CHECK_NEAR(arc.skew(), 12.25, 1e-9);
}

// Duplicate, orphan, negative and misshapen sink_skew records
TEST_CASE("formats.sink_skew_malformed") {
  std::string path = scratch("sink_skew_base.problem");
  write_problem(two_port_problem(), path);
  std::string head = read_text(path);
  int next = line_count(head) + 1;
  auto reader = [](const std::string& file) { return read_problem(file); };
  check_rejects(reader, "skew_duplicate.problem",
                head + "sink_skew u_a clk ss 20\nsink_skew u_a clk ss 21\n", next + 1);
  check_rejects(reader, "skew_no_sink.problem", head + "sink_skew u_c clk ss 20\n", next);
  check_rejects(reader, "skew_no_pin.problem", head + "sink_skew u_a clk2 ss 20\n", next);
  check_rejects(reader, "skew_no_corner.problem", head + "sink_skew u_a clk tt 20\n", next);
  check_rejects(reader, "skew_negative.problem", head + "sink_skew u_a clk ss -3\n", next);
  check_rejects(reader, "skew_short.problem", head + "sink_skew u_a clk ss\n", next);
  check_rejects(reader, "skew_long.problem", head + "sink_skew u_a clk ss 20 21\n", next);
  check_rejects(reader, "skew_word.problem", head + "sink_skew u_a clk ss wide\n", next);
}

// Cells with and without pin centres: 6 or 10 fields, pins inside the cell
TEST_CASE("formats.cell_pins") {
  std::string path = scratch("pins_header.stages");
  write_stage_table(StageTable{"ss", {}, {}, {}}, path);
  std::string head = first_line(path) + "\ncorner ss\nwire M6 12.5 0.182 layer_rc\n";
  write_text(path, head + "cell BUFx4_ASAP7_75t_R 0.62 0.087 0.324 0.27 46.08\n" +
                       "cell BUFx12f_ASAP7_75t_R 1.6 0.292 0.918 0.27 90 0.081 0.135 0.837 0.189\n" +
                       "stage BUFx4_ASAP7_75t_R 10 2 100 1 41.5 20\n");
  StageTable read = read_stage_table(path);
  CHECK_EQ(read.cells.size(), size_t(2));
  CHECK(read.cells[0].input_pin.x < 0 && read.cells[0].output_pin.x < 0);
  CHECK_NEAR(read.cells[1].width, 0.918, 1e-9);
  CHECK_NEAR(read.cells[1].input_pin.x, 0.081, 1e-9);
  CHECK_NEAR(read.cells[1].input_pin.y, 0.135, 1e-9);
  CHECK_NEAR(read.cells[1].output_pin.x, 0.837, 1e-9);
  CHECK_NEAR(read.cells[1].output_pin.y, 0.189, 1e-9);

  // the writer keeps the pins of one cell and adds none to the other
  std::string again = scratch("pins_again.stages");
  write_stage_table(read, again);
  StageTable reread = read_stage_table(again);
  CHECK(reread.cells[0].input_pin.x < 0);
  CHECK_NEAR(reread.cells[1].output_pin.y, 0.189, 1e-9);

  // a stage record follows, so that only the cell line can be at fault
  std::string cell = "cell BUFx12f_ASAP7_75t_R 1.6 0.292 0.918 0.27 90";
  std::string stage = "stage BUFx12f_ASAP7_75t_R 10 2 100 1 41.5 20\n";
  write_text(path, head + cell + " 0.081 0.135 0.837 0.189\n" + stage);
  CHECK_EQ(read_stage_table(path).cells.size(), size_t(1));
  auto reader = [](const std::string& file) { return read_stage_table(file); };
  check_rejects(reader, "pins7.stages", head + cell + " 0.081\n" + stage, 4);
  check_rejects(reader, "pins8.stages", head + cell + " 0.081 0.135\n" + stage, 4);
  check_rejects(reader, "pins9.stages", head + cell + " 0.081 0.135 0.837\n" + stage, 4);
  check_rejects(reader, "pins11.stages", head + cell + " 0.081 0.135 0.837 0.189 0.1\n" + stage, 4);
  check_rejects(reader, "pin_right.stages", head + cell + " 0.081 0.135 0.95 0.189\n" + stage, 4);
  check_rejects(reader, "pin_above.stages", head + cell + " 0.081 0.3 0.837 0.189\n" + stage, 4);
  check_rejects(reader, "pin_left.stages", head + cell + " -0.01 0.135 0.837 0.189\n" + stage, 4);
}
