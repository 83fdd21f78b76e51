// sinope-plan
#include <sys/stat.h>
#include <unistd.h>

#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include "planner.h"
#include "text_io.h"

using namespace sinope;

namespace {

struct Arguments {
  std::string command;
  std::map<std::string, std::vector<std::string>> values;

  bool has(const std::string& key) const { return values.count(key) > 0; }
  const std::string& one(const std::string& key) const {
    auto found = values.find(key);
    if (found == values.end() || found->second.size() != 1) throw std::invalid_argument("missing option --" + key);
    return found->second.front();
  }
};

const std::map<std::string, std::map<std::string, int>> commands = {
    {"plan",
     {{"problem", 1}, {"stages", 2}, {"plan", 1}, {"changes", 1}, {"prefix", 1}, {"slew-limit", 1}, {"ndr", 1}}},
    {"refit",
     {{"problem", 1},
      {"stages", 2},
      {"plan", 1},
      {"measure", 1},
      {"plan-out", 1},
      {"changes", 1},
      {"prefix", 1},
      {"slew-limit", 1},
      {"ndr", 1}}},
    {"choose",
     {{"problem", 1},
      {"plan", 1},
      {"measure", 1},
      {"plan-refit", 1},
      {"measure-refit", 1},
      {"no-refit", 1},
      {"out", 1}}},
    {"levels", {{"problem", 1}, {"plan", 1}, {"measure", 1}, {"out", 1}}},
    {"check", {{"problem", 1}, {"stages", 2}}},
    {"audit", {{"problem", 1}, {"stages", 2}, {"plan", 1}}},
    {"synth",
     {{"instances", 1},
      {"seed", 1},
      {"out", 1},
      {"blockages", 1},
      {"mirror", 0},
      {"top-register", 0},
      {"stages-out", 1}}},
};

const std::map<std::string, std::vector<std::string>> required = {
    {"plan", {"problem", "stages", "plan", "changes"}},
    {"refit", {"problem", "stages", "plan", "measure", "plan-out", "changes"}},
    {"choose", {"problem", "plan", "measure", "out"}},
    {"levels", {"problem", "plan", "measure", "out"}},
    {"check", {"problem"}},
    {"audit", {"problem", "stages", "plan"}},
    {"synth", {"instances", "seed", "out"}},
};

const char* usage =
    "usage: sinope-plan plan --problem P --stages S_slow S_fast --plan OUT --changes OUT\n"
    "                        [--prefix sinope_] [--slew-limit PS] [--ndr RULE]\n"
    "       sinope-plan refit --problem P --stages S_slow S_fast --plan IN --measure M\n"
    "                         --plan-out OUT --changes OUT [--prefix sinope_] [--slew-limit PS] [--ndr RULE]\n"
    "       sinope-plan choose --problem P --plan IN --measure M\n"
    "                          (--plan-refit IN --measure-refit M | --no-refit REASON) --out OUT\n"
    "       sinope-plan levels --problem P --plan IN --measure M --out OUT\n"
    "       sinope-plan check --problem P [--stages S_slow S_fast]\n"
    "       sinope-plan audit --problem P --stages S_slow S_fast --plan IN\n"
    "       sinope-plan synth --instances N --seed S --out P [--blockages K] [--mirror]\n"
    "                         [--top-register] [--stages-out BASE]\n";

struct UsageError : std::invalid_argument {
  using std::invalid_argument::invalid_argument;
};

Arguments parse(int argc, char** argv) {
  if (argc < 2) throw UsageError("missing command");
  Arguments arguments;
  arguments.command = argv[1];
  auto shape = commands.find(arguments.command);
  if (shape == commands.end()) throw UsageError("unknown command " + arguments.command);
  for (int i = 2; i < argc;) {
    std::string option = argv[i];
    if (option.rfind("--", 0) != 0) throw UsageError("unexpected argument " + option);
    std::string key = option.substr(2);
    auto count = shape->second.find(key);
    if (count == shape->second.end()) throw UsageError("unknown option " + option + " for " + arguments.command);
    if (arguments.values.count(key)) throw UsageError("option " + option + " given twice");
    std::vector<std::string>& values = arguments.values[key];
    ++i;
    for (int k = 0; k < count->second; ++k, ++i) {
      if (i >= argc || std::string(argv[i]).rfind("--", 0) == 0)
        throw UsageError("option " + option + " needs " + std::to_string(count->second) + " value(s)");
      values.push_back(argv[i]);
    }
  }
  for (const auto& key : required.at(arguments.command))
    if (!arguments.has(key)) throw UsageError("missing option --" + key);
  return arguments;
}

double number(const std::string& text, const std::string& option) {
  size_t used = 0;
  double value = 0;
  try {
    value = std::stod(text, &used);
  } catch (const std::exception&) {
    used = 0;
  }
  if (used != text.size() || !(value > 0)) throw UsageError("bad value '" + text + "' for --" + option);
  return value;
}

int line_count(const std::string& path) {
  std::ifstream stream(path);
  std::string line;
  int count = 0;
  while (std::getline(stream, line)) ++count;
  return count;
}

int line_of(const std::string& path, const std::string& keyword) {
  std::ifstream stream(path);
  std::string line;
  int count = 0;
  while (std::getline(stream, line)) {
    ++count;
    if (line.rfind(keyword + " ", 0) == 0) return count;
  }
  return 0;
}

// Every output goes to a temporary name first and is renamed once all are written
class Outputs {
 public:
  std::string temporary(const std::string& path) {
    // Write a device such as /dev/null in place, because a rename would
    // replace the device with a plain file
    struct stat status;
    if (stat(path.c_str(), &status) == 0 && !S_ISREG(status.st_mode)) return path;
    std::string name = path + ".tmp" + std::to_string(getpid());
    pending_.push_back({name, path});
    return name;
  }
  void commit() {
    for (const auto& [from, to] : pending_)
      if (std::rename(from.c_str(), to.c_str()) != 0) throw InputError(to + ":0: cannot rename output into place");
    pending_.clear();
  }
  ~Outputs() {
    for (const auto& each : pending_) std::remove(each.first.c_str());
  }

 private:
  std::vector<std::pair<std::string, std::string>> pending_;
};

std::vector<StageTable> read_tables(const Problem& problem, const std::vector<std::string>& paths) {
  std::vector<StageTable> tables;
  for (size_t i = 0; i < paths.size(); ++i) {
    StageTable table = read_stage_table(paths[i]);
    if (i < problem.corners.size() && table.corner != problem.corners[i])
      throw InputError(paths[i] + ":" + std::to_string(line_of(paths[i], "corner")) + ": stage table of corner " +
                       table.corner + " where the problem's corner " + problem.corners[i] + " is expected");
    tables.push_back(table);
  }
  return tables;
}

PlanOptions plan_options(const Arguments& arguments) {
  PlanOptions options;
  if (arguments.has("prefix")) options.prefix = arguments.one("prefix");
  if (arguments.has("ndr")) options.ndr = arguments.one("ndr");
  if (arguments.has("slew-limit")) options.slew_limit = number(arguments.one("slew-limit"), "slew-limit");
  options.progress = [](const std::string& text) { std::cout << "sinope-plan: " << text << std::endl; };
  return options;
}

void report(const std::string& what, const PlanResult& result) {
  std::cout << "sinope-plan: " << what << ": " << result.plan.nodes.size() << " cells, " << result.plan.branches.size()
            << " branches, " << result.changes.size() << " changes, " << result.plan.unbalanced.size()
            << " unbalanced paths" << std::endl;
}

std::string percent_text(double value) { return std::isinf(value) ? "inf" : fixed(value, 2); }

std::string figures_record(const ChoiceFigures& figures) {
  return "figures " + figures.database + " " +
         (figures.skew_mode.empty() ? "- - -" : fixed(100 * figures.skew, 2) + " " + figures.skew_mode + " " + figures.skew_corner) +
         " " +
         (figures.level_clock.empty() ? "- - -" : percent_text(figures.level) + " " + figures.level_clock + " " +
                                                    std::to_string(figures.level_index)) +
         " " + std::to_string(figures.violations);
}

// A plan that balances no port gives no skew, and one without trunk levels
// no level spread, so neither is shown as a figure
std::string figures_line(const std::string& chip, const ChoiceFigures& figures, const std::string& predicted) {
  std::string skew = figures.skew_mode.empty() ? "no skew measured, no port is balanced"
                                               : "skew " + fixed(100 * figures.skew, 2) + "% of the bar (" +
                                                     figures.skew_mode + " " + figures.skew_corner + predicted + ")";
  std::string level = figures.level_clock.empty() ? "no shared level"
                                                  : "widest shared level " + percent_text(figures.level) + "% (" +
                                                        figures.level_clock + " " +
                                                        std::to_string(figures.level_index) + ")";
  return chip + " chip: " + skew + ", " + level + ", " + std::to_string(figures.violations) + " violations";
}

std::string choice_line(const Choice& choice, const ChoiceFigures& routed, const ChoiceFigures* rerouted) {
  std::string chip = choice.kept == "refit" ? "rerouted" : "routed";
  if (choice.reason == "no_reroute") return "kept the routed chip, since the delta reroutes nothing";
  if (choice.reason == "reroute_failed") return "kept the routed chip, since the reroute failed";
  if (choice.reason == "tie") return "kept the routed chip, since the rerouted chip measures the same";
  if (choice.reason == "bars")
    return "kept the " + chip + " chip, which meets more bars (" + std::to_string(rerouted->bars()) +
           " rerouted against " + std::to_string(routed.bars()) + " routed)";
  std::string both = routed.bars() == 3   ? "both meet every bar"
                     : routed.skew > 1.0 ? "neither meets the skew bar"
                                         : "both meet " + std::to_string(routed.bars()) + " of the 3 bars";
  if (choice.reason == "skew") return "kept the " + chip + " chip, whose skew figure is lower (" + both + ")";
  if (choice.reason == "level") return "kept the " + chip + " chip, whose widest shared level is narrower (" + both + ")";
  return "kept the " + chip + " chip, which has fewer violations (" + both + ")";
}

int choose_command(const Arguments& arguments, const Problem& problem) {
  bool refit = arguments.has("plan-refit") || arguments.has("measure-refit");
  if (refit == arguments.has("no-refit") || (refit && !(arguments.has("plan-refit") && arguments.has("measure-refit"))))
    throw UsageError("give --plan-refit and --measure-refit, or --no-refit");
  if (!refit && arguments.one("no-refit") != "no_reroute" && arguments.one("no-refit") != "reroute_failed")
    throw UsageError("bad value '" + arguments.one("no-refit") + "' for --no-refit (no_reroute or reroute_failed)");
  auto figures_of = [&](const std::string& plan_option, const std::string& measure_option, const std::string& name,
                        Measurements& measurements) {
    Plan plan = read_plan(arguments.one(plan_option));
    measurements = read_measurements(arguments.one(measure_option));
    try {
      return std::make_pair(plan, choice_figures(problem, plan, measurements, name));
    } catch (const std::invalid_argument& error) {
      throw InputError(arguments.one(measure_option) + ":0: " + error.what());
    }
  };
  Measurements routed_measurements, refit_measurements;
  auto [routed_plan, routed] = figures_of("plan", "measure", "routed", routed_measurements);
  (void)routed_plan;
  std::cout << "sinope-plan: " << figures_line("routed", routed, "") << std::endl;
  ChoiceFigures rerouted;
  Choice choice;
  std::string text = "sinope-choice 1\n# Generated by sinope-plan choose\n" + figures_record(routed) + "\n";
  if (refit) {
    auto [refit_plan, figures] = figures_of("plan-refit", "measure-refit", "refit", refit_measurements);
    rerouted = figures;
    int grown = grown_ceiling_excess(routed_measurements, refit_measurements);
    rerouted.violations += grown;
    std::map<std::string, double> predicted;
    for (const Prediction& prediction : refit_plan.predictions)
      predicted[prediction.instance + "/" + prediction.pin + " " + prediction.mode + " " + prediction.corner] =
          prediction.latency;
    std::string note = ", " + fixed(100 * skew_figure(problem, refit_plan, predicted), 1) + "% predicted";
    std::cout << "sinope-plan: " << figures_line("rerouted", rerouted, note)
              << (grown ? ", " + std::to_string(grown) + " of them ports whose excess over the ceiling grew" : "")
              << std::endl;
    choice = choose(routed, &rerouted);
    text += figures_record(rerouted) + "\n";
  } else {
    choice = choose(routed, nullptr, arguments.one("no-refit"));
  }
  text += "kept " + choice.kept + " " + choice.reason + "\n";
  std::cout << "sinope-plan: " << choice_line(choice, routed, refit ? &rerouted : nullptr) << std::endl;
  Outputs outputs;
  std::string path = outputs.temporary(arguments.one("out"));
  std::ofstream out = open_output(path);
  out << text;
  close_output(out, path);
  outputs.commit();
  return 0;
}

int levels_command(const Arguments& arguments, const Problem& problem) {
  Plan plan = read_plan(arguments.one("plan"));
  Measurements measurements = read_measurements(arguments.one("measure"));
  LevelReport report;
  try {
    report = level_report(problem, plan, measurements.routed);
  } catch (const std::invalid_argument& error) {
    throw InputError(arguments.one("measure") + ":0: " + error.what());
  }
  Outputs outputs;
  std::string path = outputs.temporary(arguments.one("out"));
  std::ofstream out = open_output(path);
  out << "sinope-levels 1\n";
  for (const std::string& record : report.records) out << record << "\n";
  out << "counts " << report.shared_levels << " " << report.wide_levels << " " << report.structures << " "
      << report.missed_structures << " " << report.wide_final_levels << " " << report.cuts << "\n";
  close_output(out, path);
  outputs.commit();
  std::cout << "sinope-plan: levels: " << report.shared_levels << " shared levels, " << report.wide_levels
            << " over 5% spread, " << report.missed_structures << " of " << report.structures
            << " structures missed, " << report.wide_final_levels << " final-stage levels over 5%, " << report.cuts
            << " cut detours" << std::endl;
  return 0;
}

int run(const Arguments& arguments) {
  const std::string& command = arguments.command;
  if (command == "synth") {
    SynthOptions options;
    options.instances = static_cast<int>(number(arguments.one("instances"), "instances"));
    options.seed = static_cast<unsigned>(std::stoul(arguments.one("seed")));
    if (arguments.has("blockages")) options.blockages = std::stoi(arguments.one("blockages"));
    options.mirror = arguments.has("mirror");
    options.top_register = arguments.has("top-register");
    auto [problem, tables] = synthesize(options);
    Outputs outputs;
    write_problem(problem, outputs.temporary(arguments.one("out")));
    if (arguments.has("stages-out"))
      for (const StageTable& table : tables)
        write_stage_table(table, outputs.temporary(arguments.one("stages-out") + "." + table.corner));
    outputs.commit();
    std::cout << "sinope-plan: synth: " << problem.sinks.size() << " ports, " << problem.obstacles.size()
              << " obstacles written to " << arguments.one("out") << std::endl;
    return 0;
  }

  const std::string& problem_path = arguments.one("problem");
  Problem problem = read_problem(problem_path);
  std::cout << "sinope-plan: read " << problem_path << ": " << problem.clocks.size() << " clocks, "
            << problem.sinks.size() << " ports, " << problem.obstacles.size() << " obstacles" << std::endl;
  std::vector<StageTable> tables;
  if (arguments.has("stages")) {
    tables = read_tables(problem, arguments.values.at("stages"));
    for (size_t i = 0; i < tables.size(); ++i)
      std::cout << "sinope-plan: read " << arguments.values.at("stages")[i] << ": " << tables[i].stages.size()
                << " stages" << std::endl;
  }
  if (command == "choose") return choose_command(arguments, problem);
  if (command == "levels") return levels_command(arguments, problem);
  if (command == "check") {
    std::cout << "sinope-plan: check passed" << std::endl;
    return 0;
  }

  if (command == "audit") {
    Plan plan = read_plan(arguments.one("plan"));
    std::vector<std::string> faults = audit_plan(problem, tables, plan);
    for (const std::string& fault : faults) std::cout << "sinope-plan: audit fault: " << fault << std::endl;
    std::cout << "sinope-plan: audit " << (faults.empty() ? "passed" : "failed") << std::endl;
    return faults.empty() ? 0 : 1;
  }

  PlanOptions options = plan_options(arguments);
  Outputs outputs;
  if (command == "plan") {
    PlanResult result;
    try {
      result = plan_trunk(problem, tables, options);
    } catch (const std::invalid_argument& error) {
      throw InputError(problem_path + ":0: " + error.what());
    } catch (const std::runtime_error& error) {
      if (dynamic_cast<const InputError*>(&error)) throw;
      throw InputError(problem_path + ":0: " + error.what());
    }
    write_plan(result.plan, outputs.temporary(arguments.one("plan")));
    write_changes(result.changes, problem.design, outputs.temporary(arguments.one("changes")));
    outputs.commit();
    report("plan", result);
    return 0;
  }

  // refit
  Plan plan = read_plan(arguments.one("plan"));
  const std::string& measure_path = arguments.one("measure");
  Measurements measurements = read_measurements(measure_path);
  PlanResult result;
  try {
    result = refit_trunk(problem, tables, plan, measurements, options);
  } catch (const std::invalid_argument& error) {
    std::string text = error.what();
    std::string where = text.rfind("no measurement", 0) == 0
                            ? measure_path + ":" + std::to_string(line_count(measure_path))
                            : arguments.one("plan") + ":0";
    throw InputError(where + ": " + text);
  }
  write_plan(result.plan, outputs.temporary(arguments.one("plan-out")));
  write_changes(result.changes, problem.design, outputs.temporary(arguments.one("changes")));
  outputs.commit();
  report("refit", result);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    return run(parse(argc, argv));
  } catch (const UsageError& error) {
    std::cerr << "sinope error: command line: " << error.what() << "\n" << usage;
  } catch (const InputError& error) {
    std::cerr << "sinope error: " << error.what() << std::endl;
  } catch (const std::exception& error) {
    std::cerr << "sinope error: internal: " << error.what() << std::endl;
  }
  return 1;
}
