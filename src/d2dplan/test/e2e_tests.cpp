#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <regex>
#include <set>
#include <sstream>

#include "cases.h"
#include "stack.h"
#include "testing.h"

namespace fs = std::filesystem;
using cases::json;

namespace {

struct Bump {
  std::string name, cell, port, net;
  long long x = 0, y = 0;
};

std::vector<Bump> readBumpMap(const fs::path& path) {
  std::vector<Bump> bumps;
  std::istringstream in(cases::readFile(path));
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    Bump bump;
    double x, y;
    fields >> bump.name >> bump.cell >> x >> y >> bump.port >> bump.net;
    CHECK(!fields.fail());
    bump.x = llround(x * 1000);
    bump.y = llround(y * 1000);
    bumps.push_back(bump);
  }
  return bumps;
}

// Assembly point of a die point, written from the format table on its own.
std::pair<long long, long long> place(const json& die, const json& floorplan, long long x, long long y) {
  long long lx = die["loc_nm"][0], ly = die["loc_nm"][1];
  long long w = floorplan["size_nm"][0], h = floorplan["size_nm"][1];
  std::string orient = die["orient"];
  if (orient == "MZ_MY") return {lx + w - x, ly + y};
  if (orient == "MZ_MX") return {lx + x, ly + h - y};
  return {lx + x, ly + y};
}

// Every bump on each die meets exactly one bump of the other die with the same net and cell.
void checkMated(const cases::Case& c, const fs::path& out) {
  std::map<std::pair<long long, long long>, Bump> placed[2];
  for (int d = 0; d < 2; ++d) {
    const json& die = c.bumpplan["dies"][d];
    const json& fp = die["name"] == "compute" ? c.compute : c.memory;
    for (const Bump& bump : readBumpMap(out / "bumpmaps" / (die["name"].get<std::string>() + ".bmap"))) {
      auto key = place(die, fp, bump.x, bump.y);
      CHECK(!placed[d].count(key));
      placed[d][key] = bump;
    }
  }
  CHECK_EQ(placed[0].size(), placed[1].size());
  // Every bond port of each die has exactly one bump
  for (int d = 0; d < 2; ++d) {
    const json& fp = c.bumpplan["dies"][d]["name"] == "compute" ? c.compute : c.memory;
    std::map<std::string, int> count;
    for (auto& [key, bump] : placed[d]) count[bump.port] += 1;
    for (const json& port : fp["ports"]) {
      std::string name = port["name"];
      if (name.rfind("d2d_", 0) == 0) CHECK_EQ(count[name], 1);
    }
  }
  for (auto& [key, bump] : placed[0]) {
    auto it = placed[1].find(key);
    CHECK(it != placed[1].end());
    CHECK_EQ(it->second.net, bump.net);
    CHECK_EQ(it->second.cell, bump.cell);
  }
}

void checkRefused(cases::Case& c, const std::string& name, const std::string& expected) {
  std::string plan = c.write(name);
  fs::path out = c.folder / "out";
  fs::create_directories(out);
  std::ofstream(out / "keep.txt") << "untouched";
  std::map<std::string, std::string> before;
  for (auto& entry : fs::directory_iterator(c.folder)) {
    if (entry.is_regular_file()) before[entry.path().string()] = cases::readFile(entry.path());
  }
  cases::Result result = cases::run("plan --bumpplan " + plan + " --out " + out.string(), name);
  CHECK_EQ(result.status, 2);
  CHECK(result.err.rfind("d2dplan: error: ", 0) == 0);
  CHECK_EQ(std::count(result.err.begin(), result.err.end(), '\n'), 1L);
  if (result.err.find(expected) == std::string::npos) {
    throw testing::Failure("error lacks \"" + expected + "\": " + result.err);
  }
  CHECK(result.out.empty());
  for (auto& [path, content] : before) CHECK(cases::readFile(path) == content);
  std::set<std::string> left;
  for (auto& entry : fs::directory_iterator(out)) left.insert(entry.path().filename().string());
  CHECK(left == std::set<std::string>{"keep.txt"});
  for (auto& entry : fs::directory_iterator(c.folder)) {
    CHECK(entry.path().filename().string().find(".d2dplan-") == std::string::npos);
  }
}

}  // namespace

TEST(tiny_stack_plans_and_every_bump_mates) {
  cases::Case c = cases::tiny();
  std::string plan = c.write("tiny_plan");
  fs::path out = c.folder / "out";
  cases::Result result = cases::run("plan --bumpplan " + plan + " --out " + out.string(), "tiny_plan");
  if (result.status != 0) throw testing::Failure(result.err);
  for (const char* file : {"decisions.json", "changes.json", "report.txt", "bumpmaps/compute.bmap",
                           "bumpmaps/memory.bmap", "assembly/tiny.3dbx", "assembly/compute.3dbv",
                           "assembly/memory.3dbv", "verilog/compute_die.v", "verilog/memory_die.v"}) {
    CHECK(fs::is_regular_file(out / file));
  }
  checkMated(c, out);
  std::string report = cases::readFile(out / "report.txt");
  CHECK(report.find("Frame: ") != std::string::npos);
  CHECK(report.find("Tolerance: 0.960 um (960 nm)") != std::string::npos);
}

TEST(help_prints_usage) {
  cases::Result result = cases::run("--help", "help");
  CHECK_EQ(result.status, 0);
  CHECK(result.out.find("usage: d2dplan plan --bumpplan FILE --out DIR") != std::string::npos);
}

TEST(refuses_mz_top_die) {
  cases::Case c = cases::tiny();
  c.bumpplan["dies"][1]["orient"] = "MZ";
  checkRefused(c, "refuse_mz", "top die memory: orientation MZ refused, the top die must be MZ_MY or MZ_MX");
}

TEST(refuses_r0_top_die) {
  cases::Case c = cases::tiny();
  c.bumpplan["dies"][1]["orient"] = "R0";
  checkRefused(c, "refuse_r0_top", "top die memory: orientation R0 refused, the top die must be MZ_MY or MZ_MX");
}

TEST(refuses_turned_instance) {
  cases::Case c = cases::tiny();
  c.compute["instances"][2]["orient"] = "R180";
  checkRefused(c, "refuse_r180",
               "instance u_lane1 on die compute: orientation R180 refused, instances are mirrored, never turned");
}

TEST(refuses_unknown_key) {
  cases::Case c = cases::tiny();
  c.memory["colour"] = "blue";
  checkRefused(c, "refuse_unknown_key", "memory.fp.json: unknown key \"colour\"");
}

TEST(refuses_bump_plan_without_package_figures) {
  cases::Case c = cases::tiny();
  c.bumpplan["timing"].erase("package");
  checkRefused(c, "refuse_no_package", "bumpplan.json: missing key \"timing.package\"");
}

TEST(refuses_package_window_turned_round) {
  cases::Case c = cases::tiny();
  c.bumpplan["timing"]["package"]["output_delay_ps"] = {{"max", -60}, {"min", 160}};
  checkRefused(c, "refuse_package_window", "key \"timing.package.output_delay_ps.min\": must not exceed max");
}



namespace {

cases::Result planCase(cases::Case& c, const std::string& name, const std::string& extra = "") {
  std::string plan = c.write(name);
  return cases::run("plan --bumpplan " + plan + " --out " + (c.folder / "out").string() + extra, name);
}

std::map<std::string, std::string> treeOf(const fs::path& folder) {
  std::map<std::string, std::string> files;
  for (auto& entry : fs::recursive_directory_iterator(folder)) {
    if (entry.is_regular_file()) files[fs::relative(entry.path(), folder).string()] = cases::readFile(entry.path());
  }
  return files;
}

std::map<std::string, json> byName(const json& list, const std::string& key = "name") {
  std::map<std::string, json> out;
  for (const json& item : list) out[item[key].get<std::string>()] = item;
  return out;
}

// A kept run from a scratch folder that later cases may point --previous at.
fs::path firstRun(const std::string& name, const stack::Options& options) {
  cases::Case c = stack::build(options);
  cases::Result result = planCase(c, name);
  if (result.status != 0) throw testing::Failure(result.err);
  return c.folder / "out";
}

}  // namespace

TEST(offset_memory_die_mates) {
  stack::Options o;
  o.offsetX = -3;
  o.periodX = 1;
  o.periodY = 8;
  o.supply = {{0, 0, "VDD"}, {0, 7, "VDD"}, {0, 3, "VSS"}, {0, 4, "VSS"}};
  for (const char* orient : {"MZ_MY", "MZ_MX"}) {
    o.topOrient = orient;
    cases::Case c = stack::build(o);
    cases::Result result = planCase(c, std::string("offset_") + orient);
    if (result.status != 0) throw testing::Failure(result.err);
    checkMated(c, c.folder / "out");
  }
}

TEST(same_inputs_give_identical_outputs) {
  cases::Case c = stack::build({});
  CHECK_EQ(planCase(c, "same_a").status, 0);
  auto first = treeOf(c.folder / "out");
  CHECK_EQ(planCase(c, "same_b").status, 0);
  CHECK(treeOf(c.folder / "out") == first);
}

TEST(replay_on_same_inputs_writes_same_decisions) {
  fs::path before = firstRun("replay_same_first", {});
  cases::Case c = stack::build({});
  cases::Result result = planCase(c, "replay_same", " --previous " + (before / "decisions.json").string());
  if (result.status != 0) throw testing::Failure(result.err);
  CHECK(cases::readFile(c.folder / "out" / "decisions.json") == cases::readFile(before / "decisions.json"));
}

TEST(replay_keeps_decisions_and_adds_new_bits) {
  fs::path before = firstRun("replay_drop_first", {});
  auto previousTree = treeOf(before);
  stack::Options wider;
  wider.laneRead = 6;
  cases::Case c = stack::build(wider);
  cases::Result result = planCase(c, "replay_drop", " --previous " + (before / "decisions.json").string());
  if (result.status != 0) throw testing::Failure(result.err);
  CHECK(treeOf(before) == previousTree);
  json old = json::parse(cases::readFile(before / "decisions.json"));
  json now = json::parse(cases::readFile(c.folder / "out" / "decisions.json"));
  auto oldSignals = byName(old["signals"]), newSignals = byName(now["signals"]);
  for (auto& [name, signal] : oldSignals) {
    CHECK(newSignals.count(name));
    CHECK(newSignals[name]["assembly_nm"] == signal["assembly_nm"]);
  }
  auto oldLinks = byName(old["links"]), newLinks = byName(now["links"]);
  for (auto& [name, link] : oldLinks) CHECK(newLinks[name]["route"] == link["route"]);
  std::map<std::string, json> newPins;
  for (const json& pin : now["pins"]) newPins[pin["master"].get<std::string>() + "/" + pin["port"].get<std::string>()] = pin;
  for (const json& pin : old["pins"]) {
    std::string key = pin["master"].get<std::string>() + "/" + pin["port"].get<std::string>();
    CHECK(newPins.count(key));
    CHECK(newPins[key]["rect_nm"] == pin["rect_nm"]);
  }
  std::string report = cases::readFile(c.folder / "out" / "report.txt");
  CHECK(report.find("added d2d_lane0_rd_data[5]") != std::string::npos);
  checkMated(c, c.folder / "out");
}

TEST(replay_frees_the_sites_of_removed_bits) {
  fs::path before = firstRun("replay_remove_first", {});
  stack::Options narrower;
  narrower.laneRead = 3;
  cases::Case c = stack::build(narrower);
  cases::Result result = planCase(c, "replay_remove", " --previous " + (before / "decisions.json").string());
  if (result.status != 0) throw testing::Failure(result.err);
  std::string report = cases::readFile(c.folder / "out" / "report.txt");
  CHECK(report.find("removed d2d_lane1_rd_data[3]") != std::string::npos);
  checkMated(c, c.folder / "out");
}

TEST(replay_refuses_to_move_a_kept_site_unless_full_replan) {
  fs::path before = firstRun("replay_move_first", {});
  json old = json::parse(cases::readFile(before / "decisions.json"));
  json site = byName(old["signals"])["d2d_lane0_rd_data[0]"]["site"];
  stack::Options o;
  o.supply.push_back({int(site[0].get<long>() % 4), int(site[1].get<long>() % 4), "VDD"});
  // The added row is mirrored too, so the pattern holds under MX.
  o.supply.push_back({int(site[0].get<long>() % 4), 3 - int(site[1].get<long>() % 4), "VDD"});
  std::sort(o.supply.begin(), o.supply.end());
  o.supply.erase(std::unique(o.supply.begin(), o.supply.end(), [](const auto& x, const auto& y) {
    return std::get<0>(x) == std::get<0>(y) && std::get<1>(x) == std::get<1>(y);
  }), o.supply.end());
  cases::Case c = stack::build(o);
  std::string plan = c.write("replay_move");
  fs::path out = c.folder / "out";
  cases::Result refused = cases::run("plan --bumpplan " + plan + " --out " + out.string() + " --previous " +
                                         (before / "decisions.json").string(), "replay_move");
  CHECK_EQ(refused.status, 2);
  CHECK(refused.err.rfind("d2dplan: error: replay: ", 0) == 0);
  CHECK(refused.err.find("kept decisions would move, first ") != std::string::npos);
  CHECK(refused.err.find("; use --full-replan") != std::string::npos);
  CHECK(!fs::exists(out));
  cases::Result moved = cases::run("plan --bumpplan " + plan + " --out " + out.string() + " --previous " +
                                       (before / "decisions.json").string() + " --full-replan", "replay_full");
  if (moved.status != 0) throw testing::Failure(moved.err);
  checkMated(c, out);
  std::string report = cases::readFile(out / "report.txt");
  CHECK(report.find("moved d2d_lane0_rd_data[0]") != std::string::npos);
}

// The wrappers and die-top netlists elaborate against black boxes of the
// masters with every port width as exported. Yosys warns on a width mismatch,
// so any warning fails the test.
TEST(netlists_elaborate_against_the_masters) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  cases::Case c = stack::build(o);
  cases::Result result = planCase(c, "netlists");
  if (result.status != 0) throw testing::Failure(result.err);
  fs::path out = c.folder / "out";
  std::ostringstream stubs;
  for (const json* fp : {&c.compute, &c.memory}) {
    for (auto& [name, master] : (*fp)["masters"].items()) {
      std::map<std::string, std::tuple<int, int, std::string>> buses;
      std::vector<std::string> order;
      for (const json& port : master["ports"]) {
        std::string bus = port["bus"];
        int bit = port["bit"].is_null() ? -1 : port["bit"].get<int>();
        if (!buses.count(bus)) {
          order.push_back(bus);
          buses[bus] = {bit, bit, port["direction"]};
        }
        auto& [lo, hi, direction] = buses[bus];
        lo = std::min(lo, bit);
        hi = std::max(hi, bit);
      }
      stubs << "(* blackbox *)\nmodule " << name << " (";
      for (size_t k = 0; k < order.size(); ++k) stubs << (k ? ", " : "") << order[k];
      stubs << ");\n";
      for (const std::string& bus : order) {
        auto& [lo, hi, direction] = buses[bus];
        stubs << "  " << direction << " ";
        if (lo >= 0) stubs << "[" << hi << ":" << lo << "] ";
        stubs << bus << ";\n";
      }
      stubs << "endmodule\n";
    }
  }
  stubs << "(* blackbox *)\nmodule BUFx2_ASAP7_75t_R (input A, output Y);\nendmodule\n";
  stubs << "(* blackbox *)\nmodule TIELOx1_ASAP7_75t_R (output L);\nendmodule\n";
  std::ofstream(c.folder / "stubs.v") << stubs.str();
  for (const char* top : {"compute_die", "memory_die"}) {
    std::string files = (c.folder / "stubs.v").string();
    for (auto& entry : fs::directory_iterator(out / "wrappers")) files += " " + entry.path().string();
    files += " " + (out / "verilog" / (std::string(top) + ".v")).string();
    fs::path log = c.folder / (std::string(top) + ".yosys.log");
    std::string command = "yosys -q -p \"read_verilog " + files + "; hierarchy -check -top " + top +
                          "; check -assert\" >" + log.string() + " 2>&1";
    int status = std::system(command.c_str());
    std::string text = cases::readFile(log);
    if (status != 0 || text.find("Warning") != std::string::npos || text.find("ERROR") != std::string::npos) {
      throw testing::Failure(std::string("yosys on ") + top + " failed (status " + std::to_string(status) + "): " + text);
    }
  }
}

TEST(refuses_two_ports_of_one_master_on_one_site) {
  cases::Case c = cases::tiny();
  for (json& net : c.compute["nets"]) {
    if (net["name"] == "d2d_lane1_rd[0]") net["pins"][0]["pin"] = "rd[1]";
    if (net["name"] == "d2d_lane1_rd[1]") net["pins"][0]["pin"] = "rd[0]";
  }
  checkRefused(c, "refuse_shared_site", "of master lane would have to share one bond site");
}

TEST(optional_bump_plan_keys_take_their_defaults) {
  cases::Case c = cases::tiny();
  c.bumpplan.erase("unregistered");
  c.bumpplan.erase("poor_site_margin_nm");
  for (json& net : c.memory["nets"]) {
    if (net["name"] == "d2d_clk_mem" || net["name"] == "d2d_rst_mem_n") net["pins"] = {net["pins"][0]};
  }
  cases::Result result = planCase(c, "defaults");
  if (result.status != 0) throw testing::Failure(result.err);
  json decisions = json::parse(cases::readFile(c.folder / "out" / "decisions.json"));
  json changes = json::parse(cases::readFile(c.folder / "out" / "changes.json"));
  for (const json& link : decisions["links"]) {
    bool fed = link["route"].size() > 2;
    CHECK_EQ(link.contains("channel"), fed);
  }
  CHECK(!changes["masters"]["bank"].contains("wrapper"));
  CHECK(changes["masters"]["lane"].contains("wrapper"));
  checkMated(c, c.folder / "out");
}

// Every LSU link leaves the lsu through its east edge, which here holds
// fewer pins than the links need once the supply stripes are kept clear.
TEST(refuses_an_edge_that_cannot_hold_its_pins) {
  stack::Options o;
  o.lanes = {"R0", "MX"};
  o.tilePitches = 12;
  o.lsuCommand = 36;
  o.lsuResponse = 18;
  cases::Case c = stack::build(o);
  checkRefused(c, "refuse_edge", "edge of master ");
  std::string text = cases::readFile(fs::path(D2DPLAN_TEST_WORK) / "run_refuse_edge" / "stderr");
  std::smatch found;
  static const std::regex pattern(
      "d2dplan: error: link d2d_lsu\\d_\\w+: the (east|west) edge of master (lsu|lane) holds 102 edge pins, (\\d+) needed\n");
  if (!std::regex_match(text, found, pattern)) throw testing::Failure("unexpected refusal: " + text);
  CHECK(std::stoi(found[3]) > 102);
}

// A kept edge pin that now lies in a stripe's band moves, and the report says so.
TEST(replay_moves_a_kept_edge_pin_that_breaks_the_rules) {
  stack::Options o;
  o.lanes = {"R0"};
  o.tilePitches = 12;
  o.lsuCommand = 1;
  o.lsuResponse = 0;
  fs::path before = firstRun("replay_edge_first", o);
  json old = json::parse(cases::readFile(before / "decisions.json"));
  int edited = 0;
  for (json& pin : old["pins"]) {
    if (pin["kind"] == "bond") continue;
    // Both pins of the one facing pair go to the VSS stripe at y = 3840 nm.
    pin["rect_nm"][1] = 3840 - 96;
    pin["rect_nm"][3] = 3840 + 96;
    ++edited;
  }
  CHECK_EQ(edited, 2);
  fs::path previous = before.parent_path() / "edited.decisions.json";
  std::ofstream(previous) << old.dump(1);

  cases::Case c = stack::build(o);
  cases::Result result = planCase(c, "replay_edge", " --previous " + previous.string());
  if (result.status != 0) throw testing::Failure(result.err);
  json now = json::parse(cases::readFile(c.folder / "out" / "decisions.json"));
  int moved = 0;
  for (const json& pin : now["pins"]) {
    if (pin["kind"] == "bond") continue;
    long long y0 = pin["rect_nm"][1], y1 = pin["rect_nm"][3];
    CHECK(y1 + 60 <= 3840 - 160 || y0 - 60 >= 3840 + 160);
    ++moved;
  }
  CHECK_EQ(moved, 2);
  std::string report = cases::readFile(c.folder / "out" / "report.txt");
  CHECK(report.find("moved edge pin lsu/cmd0[0] from (") != std::string::npos);
  checkMated(c, c.folder / "out");
}

// Unregistered signals are written with "link": null and must read back.
TEST(replay_reads_unregistered_signals_back) {
  cases::Case c = cases::tiny();
  CHECK(!c.bumpplan["unregistered"].empty());
  CHECK_EQ(planCase(c, "replay_unregistered_first").status, 0);
  fs::path previous = c.folder / "first.decisions.json";
  fs::copy_file(c.folder / "out" / "decisions.json", previous);
  cases::Result result = planCase(c, "replay_unregistered", " --previous " + previous.string());
  if (result.status != 0) throw testing::Failure(result.err);
  CHECK(cases::readFile(c.folder / "out" / "decisions.json") == cases::readFile(previous));
}
