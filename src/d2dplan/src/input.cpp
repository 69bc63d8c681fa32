#include <openssl/evp.h>

#include <cctype>
#include <cmath>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <nlohmann/json.hpp>
#include <set>
#include <sstream>

#include "model.h"

namespace d2d {

using nlohmann::json;

namespace {

// Strict view of one JSON object: records which keys were read so that
// done() can refuse the rest as unknown.
class Obj {
 public:
  Obj(const json& node, const std::string& file, const std::string& where)
      : node_(node), file_(file), where_(where) {
    if (!node.is_object()) fail("must be an object");
  }

  const json& req(const std::string& key) {
    seen_.insert(key);
    auto it = node_.find(key);
    if (it == node_.end()) throw PlanError(file_ + ": missing key \"" + at(key) + "\"");
    return *it;
  }

  const json* opt(const std::string& key) {
    seen_.insert(key);
    auto it = node_.find(key);
    if (it == node_.end() || it->is_null()) return nullptr;
    return &*it;
  }

  void done() const {
    for (auto it = node_.begin(); it != node_.end(); ++it) {
      if (!seen_.count(it.key())) throw PlanError(file_ + ": unknown key \"" + at(it.key()) + "\"");
    }
  }

  std::string at(const std::string& key) const {
    return where_.empty() ? key : where_ + "." + key;
  }
  const std::string& file() const { return file_; }

  [[noreturn]] void fail(const std::string& what) const {
    throw PlanError(file_ + ": key \"" + where_ + "\": " + what);
  }

 private:
  const json& node_;
  std::string file_;
  std::string where_;
  std::set<std::string> seen_;
};

[[noreturn]] void bad(const std::string& file, const std::string& where, const std::string& what) {
  throw PlanError(file + ": key \"" + where + "\": " + what);
}

Coord asInt(const json& value, const std::string& file, const std::string& where) {
  if (!value.is_number_integer()) bad(file, where, "must be an integer");
  return value.get<Coord>();
}

double asNumber(const json& value, const std::string& file, const std::string& where) {
  if (!value.is_number()) bad(file, where, "must be a number");
  return value.get<double>();
}

std::string asString(const json& value, const std::string& file, const std::string& where) {
  if (!value.is_string()) bad(file, where, "must be a string");
  return value.get<std::string>();
}

Point asPoint(const json& value, const std::string& file, const std::string& where) {
  if (!value.is_array() || value.size() != 2) bad(file, where, "must be a pair of integers");
  return {asInt(value[0], file, where), asInt(value[1], file, where)};
}

Rect asRect(const json& value, const std::string& file, const std::string& where) {
  if (!value.is_array() || value.size() != 4) bad(file, where, "must hold four integers");
  Rect r{asInt(value[0], file, where), asInt(value[1], file, where), asInt(value[2], file, where),
         asInt(value[3], file, where)};
  if (r.xhi < r.xlo || r.yhi < r.ylo) bad(file, where, "corners are reversed");
  return r;
}

json loadJson(const std::string& path, const std::string& format) {
  std::ifstream in(path);
  if (!in) throw PlanError("cannot read " + path);
  json data;
  try {
    data = json::parse(in);
  } catch (const json::exception& e) {
    throw PlanError(path + ": not valid JSON: " + std::string(e.what()));
  }
  if (!data.is_object()) throw PlanError(path + ": not valid JSON: the top level must be an object");
  auto it = data.find("format");
  if (it == data.end()) throw PlanError(path + ": missing key \"format\"");
  if (!it->is_string() || it->get<std::string>() != format) {
    std::string value = it->is_string() ? it->get<std::string>() : it->dump();
    throw PlanError(path + ": unknown format \"" + value + "\"");
  }
  return data;
}

std::string checkDirection(const std::string& direction, const std::string& file,
                           const std::string& where) {
  if (direction != "input" && direction != "output" && direction != "inout") {
    bad(file, where, "must be input, output or inout");
  }
  return direction;
}

}  // namespace

std::string BumpPlan::supplyNet(Coord i, Coord j) const {
  Coord oi = floorMod(i, periodX);
  Coord oj = floorMod(j, periodY);
  for (const SupplySite& site : supplySites) {
    if (site.di == oi && site.dj == oj) return site.net;
  }
  return {};
}

// Environment references are expanded so that a committed plan can name the
// installed platform's LEF without a machine-specific path.
static std::string lefPath(const std::string& text, const std::string& path, const std::string& key) {
  std::string out;
  for (size_t k = 0; k < text.size();) {
    if (text[k] != '$') {
      out += text[k++];
      continue;
    }
    size_t start = k + 1;
    bool braced = start < text.size() && text[start] == '{';
    if (braced) ++start;
    size_t end = start;
    while (end < text.size() && (std::isalnum(static_cast<unsigned char>(text[end])) || text[end] == '_')) ++end;
    std::string name = text.substr(start, end - start);
    if (name.empty() || (braced && (end >= text.size() || text[end] != '}'))) bad(path, key, "has a malformed $ reference");
    const char* value = std::getenv(name.c_str());
    if (!value) bad(path, key, "names $" + name + ", which is not set");
    out += value;
    k = braced ? end + 1 : end;
  }
  std::filesystem::path file(out);
  if (file.is_relative()) file = std::filesystem::absolute(std::filesystem::path(path).parent_path() / file);
  file = file.lexically_normal();
  if (!std::filesystem::is_regular_file(file)) bad(path, key, "names " + file.string() + ", which does not exist");
  return file.string();
}

BumpPlan readBumpPlan(const std::string& path) {
  json data = loadJson(path, "d2d-bumpplan-1");
  Obj top(data, path, "");
  BumpPlan plan;
  plan.path = path;
  plan.sha = sha256File(path);
  top.req("format");
  plan.name = asString(top.req("name"), path, "name");
  plan.pitch = asInt(top.req("pitch_nm"), path, "pitch_nm");
  plan.latticeOrigin = asPoint(top.req("lattice_origin_nm"), path, "lattice_origin_nm");

  Obj supply(top.req("supply_pattern"), path, "supply_pattern");
  Point period = asPoint(supply.req("period"), path, "supply_pattern.period");
  if (period.x <= 0 || period.y <= 0) bad(path, "supply_pattern.period", "must be positive");
  plan.periodX = static_cast<int>(period.x);
  plan.periodY = static_cast<int>(period.y);
  const json& sites = supply.req("sites");
  if (!sites.is_array()) bad(path, "supply_pattern.sites", "must be a list");
  std::set<std::pair<int, int>> offsets;
  for (size_t k = 0; k < sites.size(); ++k) {
    std::string where = "supply_pattern.sites[" + std::to_string(k) + "]";
    Obj site(sites[k], path, where);
    Point offset = asPoint(site.req("offset"), path, where + ".offset");
    if (offset.x < 0 || offset.x >= period.x || offset.y < 0 || offset.y >= period.y) {
      bad(path, where + ".offset", "must lie inside the period");
    }
    if (!offsets.insert({int(offset.x), int(offset.y)}).second) {
      bad(path, where + ".offset", "is listed twice");
    }
    std::string net = asString(site.req("net"), path, where + ".net");
    site.done();
    plan.supplySites.push_back({int(offset.x), int(offset.y), net});
  }
  supply.done();

  plan.bumpCell = asString(top.req("bump_cell"), path, "bump_cell");
  plan.pad = asInt(top.req("pad_nm"), path, "pad_nm");
  plan.bondPortPattern = asString(top.req("bond_port_pattern"), path, "bond_port_pattern");
  if (const json* unregistered = top.opt("unregistered")) {
    if (!unregistered->is_object()) bad(path, "unregistered", "must be an object");
    for (auto it = unregistered->begin(); it != unregistered->end(); ++it) {
      plan.unregistered[it.key()] = asString(it.value(), path, "unregistered." + it.key());
    }
  }

  const json& dies = top.req("dies");
  if (!dies.is_array()) bad(path, "dies", "must be a list");
  for (size_t k = 0; k < dies.size(); ++k) {
    std::string where = "dies[" + std::to_string(k) + "]";
    Obj die(dies[k], path, where);
    DieSpec spec;
    spec.name = asString(die.req("name"), path, die.at("name"));
    spec.floorplan = asString(die.req("floorplan"), path, die.at("floorplan"));
    spec.role = asString(die.req("role"), path, die.at("role"));
    spec.orient = asString(die.req("orient"), path, die.at("orient"));
    spec.loc = asPoint(die.req("loc_nm"), path, die.at("loc_nm"));
    spec.zUm = asNumber(die.req("z_um"), path, die.at("z_um"));
    spec.thicknessUm = asNumber(die.req("thickness_um"), path, die.at("thickness_um"));
    die.done();
    if (spec.role != "bottom" && spec.role != "top") bad(path, where + ".role", "must be bottom or top");
    plan.dies.push_back(spec);
  }

  Obj timing(top.req("timing"), path, "timing");
  const json& clocks = timing.req("clocks");
  if (!clocks.is_object()) bad(path, "timing.clocks", "must be an object");
  for (auto it = clocks.begin(); it != clocks.end(); ++it) {
    std::string where = "timing.clocks." + it.key();
    Obj clock(it.value(), path, where);
    ClockSpec spec;
    spec.name = asString(clock.req("name"), path, where + ".name");
    spec.port = asString(clock.req("port"), path, where + ".port");
    spec.periodPs = int(asInt(clock.req("period_ps"), path, where + ".period_ps"));
    if (spec.periodPs <= 0) bad(path, where + ".period_ps", "must be positive");
    clock.done();
    plan.timing.clocks[it.key()] = spec;
  }
  plan.timing.bondDelayPs = int(asInt(timing.req("bond_delay_ps"), path, "timing.bond_delay_ps"));
  if (const json* skew = timing.opt("die_skew_ps")) {
    plan.timing.dieSkewPs = int(asInt(*skew, path, "timing.die_skew_ps"));
    if (plan.timing.dieSkewPs < 0) bad(path, "timing.die_skew_ps", "must not be negative");
  }
  plan.timing.holdMarginPs = int(asInt(timing.req("hold_margin_ps"), path, "timing.hold_margin_ps"));
  plan.timing.wireDelayPsPerUm =
      asNumber(timing.req("wire_delay_ps_per_um"), path, "timing.wire_delay_ps_per_um");
  plan.timing.feedthroughDelayPs =
      int(asInt(timing.req("feedthrough_delay_ps"), path, "timing.feedthrough_delay_ps"));
  plan.timing.registerDelayPs =
      int(asInt(timing.req("register_delay_ps"), path, "timing.register_delay_ps"));
  if (const json* ratio = timing.opt("hold_corner_ratio")) {
    plan.timing.holdCornerRatio = asNumber(*ratio, path, "timing.hold_corner_ratio");
    if (!(plan.timing.holdCornerRatio > 0 && plan.timing.holdCornerRatio <= 1)) {
      bad(path, "timing.hold_corner_ratio", "must be above 0 and at most 1");
    }
  }

  // Package ports, resets and clock pin
  Obj package(timing.req("package"), path, "timing.package");
  PackageTiming& outside = plan.timing.package;
  auto window = [&](const char* key, int& max, int& min) {
    std::string where = std::string("timing.package.") + key;
    Obj delay(package.req(key), path, where);
    max = int(asInt(delay.req("max"), path, where + ".max"));
    min = int(asInt(delay.req("min"), path, where + ".min"));
    delay.done();
    if (min > max) bad(path, where + ".min", "must not exceed max");
  };
  window("input_delay_ps", outside.inputMaxPs, outside.inputMinPs);
  window("output_delay_ps", outside.outputMaxPs, outside.outputMinPs);
  const json& resets = package.req("reset_ports");
  if (!resets.is_array()) bad(path, "timing.package.reset_ports", "must be a list");
  for (size_t k = 0; k < resets.size(); ++k) {
    outside.resetPorts.push_back(asString(resets[k], path, "timing.package.reset_ports[" + std::to_string(k) + "]"));
  }
  outside.resetMaxDelayPs =
      int(asInt(package.req("reset_max_delay_ps"), path, "timing.package.reset_max_delay_ps"));
  if (outside.resetMaxDelayPs <= 0) bad(path, "timing.package.reset_max_delay_ps", "must be positive");
  outside.clockTransitionPs =
      int(asInt(package.req("clock_transition_ps"), path, "timing.package.clock_transition_ps"));
  if (outside.clockTransitionPs <= 0) bad(path, "timing.package.clock_transition_ps", "must be positive");
  outside.clockSourceLatencyPs =
      int(asInt(package.req("clock_source_latency_ps"), path, "timing.package.clock_source_latency_ps"));
  package.done();
  timing.done();

  const json* margin = top.opt("poor_site_margin_nm");
  plan.poorSiteMargin = margin ? asInt(*margin, path, "poor_site_margin_nm") : 2 * plan.pitch;

  if (const json* lefs = top.opt("assembly_lef")) {
    Obj lef(*lefs, path, "assembly_lef");
    plan.techLef = lefPath(asString(lef.req("tech"), path, "assembly_lef.tech"), path, "assembly_lef.tech");
    const json& cells = lef.req("cells");
    if (!cells.is_array()) bad(path, "assembly_lef.cells", "must be a list");
    for (size_t k = 0; k < cells.size(); ++k) {
      std::string where = "assembly_lef.cells[" + std::to_string(k) + "]";
      plan.cellLefs.push_back(lefPath(asString(cells[k], path, where), path, where));
    }
    lef.done();
  }
  top.done();
  return plan;
}

Floorplan readFloorplan(const std::string& path) {
  json data = loadJson(path, "d2d-floorplan-1");
  Obj top(data, path, "");
  Floorplan fp;
  fp.path = path;
  fp.sha = sha256File(path);
  top.req("format");
  fp.die = asString(top.req("die"), path, "die");
  fp.design = asString(top.req("design"), path, "design");
  fp.size = asPoint(top.req("size_nm"), path, "size_nm");

  Obj layer(top.req("pin_layer"), path, "pin_layer");
  fp.pinLayer.name = asString(layer.req("name"), path, "pin_layer.name");
  fp.pinLayer.direction = asString(layer.req("direction"), path, "pin_layer.direction");
  fp.pinLayer.pitch = asInt(layer.req("pitch_nm"), path, "pin_layer.pitch_nm");
  fp.pinLayer.offset = asInt(layer.req("offset_nm"), path, "pin_layer.offset_nm");
  fp.pinLayer.width = asInt(layer.req("width_nm"), path, "pin_layer.width_nm");
  layer.done();
  if (fp.pinLayer.direction != "vertical" && fp.pinLayer.direction != "horizontal") {
    bad(path, "pin_layer.direction", "must be vertical or horizontal");
  }
  if (fp.pinLayer.pitch <= 0 || fp.pinLayer.width <= 0 || fp.pinLayer.width >= fp.pinLayer.pitch) {
    bad(path, "pin_layer.width_nm", "must be positive and below pitch_nm");
  }

  const json& masters = top.req("masters");
  if (!masters.is_object()) bad(path, "masters", "must be an object");
  for (auto it = masters.begin(); it != masters.end(); ++it) {
    std::string where = "masters." + it.key();
    Obj node(it.value(), path, where);
    Master master;
    master.name = it.key();
    master.size = asPoint(node.req("size_nm"), path, node.at("size_nm"));
    if (master.size.x <= 0 || master.size.y <= 0) bad(path, where + ".size_nm", "must be positive");
    const json& clock = node.req("clock_port");
    master.clockPort = clock.is_null() ? "" : asString(clock, path, node.at("clock_port"));
    const json& ports = node.req("ports");
    if (!ports.is_array()) bad(path, where + ".ports", "must be a list");
    for (size_t k = 0; k < ports.size(); ++k) {
      std::string pwhere = where + ".ports[" + std::to_string(k) + "]";
      Obj port(ports[k], path, pwhere);
      MasterPort mp;
      mp.name = asString(port.req("name"), path, pwhere + ".name");
      const json* bus = port.opt("bus");
      const json* bit = port.opt("bit");
      auto split = splitBit(mp.name);
      mp.bus = bus ? asString(*bus, path, pwhere + ".bus") : split.first;
      mp.bit = bit ? int(asInt(*bit, path, pwhere + ".bit")) : split.second;
      mp.direction = checkDirection(asString(port.req("direction"), path, pwhere + ".direction"), path,
                                    pwhere + ".direction");
      port.done();
      if (master.portIndex.count(mp.name)) throw PlanError(path + ": " + where + " lists port " + mp.name + " twice");
      master.portIndex[mp.name] = int(master.ports.size());
      master.ports.push_back(mp);
    }
    const json& blockages = node.req("blockages");
    if (!blockages.is_array()) bad(path, where + ".blockages", "must be a list");
    for (size_t k = 0; k < blockages.size(); ++k) {
      std::string bwhere = where + ".blockages[" + std::to_string(k) + "]";
      Obj block(blockages[k], path, bwhere);
      Blockage b;
      b.kind = asString(block.req("kind"), path, bwhere + ".kind");
      b.rect = asRect(block.req("rect_nm"), path, bwhere + ".rect_nm");
      const json& layers = block.req("layers");
      if (!layers.is_array()) bad(path, bwhere + ".layers", "must be a list");
      for (const json& l : layers) b.layers.push_back(asString(l, path, bwhere + ".layers"));
      block.done();
      master.blockages.push_back(b);
    }
    const json& registers = node.req("registers");
    if (!registers.is_object()) bad(path, where + ".registers", "must be an object");
    for (auto r = registers.begin(); r != registers.end(); ++r) {
      if (!master.portIndex.count(r.key())) {
        throw PlanError(path + ": " + where + ".registers names unknown port " + r.key());
      }
      master.registers[r.key()] = asPoint(r.value(), path, where + ".registers." + r.key());
    }
    node.done();
    fp.masters[master.name] = master;
  }

  const json& instances = top.req("instances");
  if (!instances.is_array()) bad(path, "instances", "must be a list");
  std::set<std::string> names;
  for (size_t k = 0; k < instances.size(); ++k) {
    std::string where = "instances[" + std::to_string(k) + "]";
    Obj node(instances[k], path, where);
    Instance inst;
    inst.name = asString(node.req("name"), path, where + ".name");
    inst.master = asString(node.req("master"), path, where + ".master");
    inst.origin = asPoint(node.req("origin_nm"), path, where + ".origin_nm");
    inst.orient = asString(node.req("orient"), path, where + ".orient");
    node.done();
    if (!fp.masters.count(inst.master)) {
      throw PlanError(path + ": instance " + inst.name + " has unknown master " + inst.master);
    }
    if (!names.insert(inst.name).second) throw PlanError(path + ": instance " + inst.name + " is listed twice");
    fp.instances.push_back(inst);
  }

  const json& ports = top.req("ports");
  if (!ports.is_array()) bad(path, "ports", "must be a list");
  std::set<std::string> portNames;
  for (size_t k = 0; k < ports.size(); ++k) {
    std::string where = "ports[" + std::to_string(k) + "]";
    Obj node(ports[k], path, where);
    DiePort port;
    port.name = asString(node.req("name"), path, where + ".name");
    port.direction = checkDirection(asString(node.req("direction"), path, where + ".direction"), path,
                                    where + ".direction");
    node.done();
    if (!portNames.insert(port.name).second) throw PlanError(path + ": port " + port.name + " is listed twice");
    fp.ports.push_back(port);
  }

  const json& nets = top.req("nets");
  if (!nets.is_array()) bad(path, "nets", "must be a list");
  std::set<std::string> netNames;
  for (size_t k = 0; k < nets.size(); ++k) {
    std::string where = "nets[" + std::to_string(k) + "]";
    Obj node(nets[k], path, where);
    Net net;
    net.name = asString(node.req("name"), path, where + ".name");
    const json& port = node.req("port");
    if (!port.is_null()) {
      net.port = asString(port, path, where + ".port");
      if (!portNames.count(*net.port)) throw PlanError(path + ": net " + net.name + " names unknown port " + *net.port);
    }
    const json& pins = node.req("pins");
    if (!pins.is_array()) bad(path, where + ".pins", "must be a list");
    for (size_t p = 0; p < pins.size(); ++p) {
      std::string pwhere = where + ".pins[" + std::to_string(p) + "]";
      Obj pin(pins[p], path, pwhere);
      NetPin np;
      np.instance = asString(pin.req("instance"), path, pwhere + ".instance");
      np.pin = asString(pin.req("pin"), path, pwhere + ".pin");
      pin.done();
      if (!names.count(np.instance)) throw PlanError(path + ": net " + net.name + " names unknown instance " + np.instance);
      net.pins.push_back(np);
    }
    node.done();
    if (!netNames.insert(net.name).second) throw PlanError(path + ": net " + net.name + " is listed twice");
    fp.nets.push_back(net);
  }
  top.done();

  for (const Net& net : fp.nets) {
    for (const NetPin& np : net.pins) {
      for (const Instance& inst : fp.instances) {
        if (inst.name != np.instance) continue;
        const Master& master = fp.masters.at(inst.master);
        if (!master.portIndex.count(np.pin)) {
          throw PlanError(path + ": net " + net.name + " names unknown pin " + np.pin + " of " + inst.name);
        }
      }
    }
  }
  return fp;
}

Previous readPrevious(const std::string& path) {
  json data = loadJson(path, "d2d-decisions-1");
  Previous prev;
  prev.path = path;
  Obj top(data, path, "");
  top.req("format");
  top.req("inputs");
  top.req("tolerance_nm");
  top.req("budgets");
  const json& links = top.req("links");
  if (!links.is_array()) bad(path, "links", "must be a list");
  for (size_t k = 0; k < links.size(); ++k) {
    std::string where = "links[" + std::to_string(k) + "]";
    Obj node(links[k], path, where);
    PreviousLink link;
    link.name = asString(node.req("name"), path, where + ".name");
    node.req("source");
    node.req("sink");
    node.req("width");
    node.opt("channel");
    const json& route = node.req("route");
    if (!route.is_array()) bad(path, where + ".route", "must be a list");
    for (size_t h = 0; h < route.size(); ++h) {
      std::string hwhere = where + ".route[" + std::to_string(h) + "]";
      Obj hop(route[h], path, hwhere);
      PreviousHop ph;
      ph.die = asString(hop.req("die"), path, hwhere + ".die");
      ph.instance = asString(hop.req("instance"), path, hwhere + ".instance");
      ph.role = asString(hop.req("role"), path, hwhere + ".role");
      hop.done();
      link.route.push_back(ph);
    }
    node.done();
    prev.links[link.name] = link;
  }
  const json& signals = top.req("signals");
  if (!signals.is_array()) bad(path, "signals", "must be a list");
  for (size_t k = 0; k < signals.size(); ++k) {
    std::string where = "signals[" + std::to_string(k) + "]";
    Obj node(signals[k], path, where);
    PreviousSignal signal;
    signal.name = asString(node.req("name"), path, where + ".name");
    // An unregistered signal has no link.
    node.req("link");
    if (const json* link = node.opt("link")) signal.link = asString(*link, path, where + ".link");
    node.req("site");
    signal.assembly = asPoint(node.req("assembly_nm"), path, where + ".assembly_nm");
    node.req("cost_nm");
    node.req("best_free_cost_nm");
    if (const json* reason = node.opt("reason")) {
      Obj r(*reason, path, where + ".reason");
      signal.reason = std::make_pair(asString(r.req("code"), path, where + ".reason.code"),
                                     asString(r.req("detail"), path, where + ".reason.detail"));
      r.done();
    }
    node.done();
    prev.signals[signal.name] = signal;
  }
  const json& pins = top.req("pins");
  if (!pins.is_array()) bad(path, "pins", "must be a list");
  for (size_t k = 0; k < pins.size(); ++k) {
    std::string where = "pins[" + std::to_string(k) + "]";
    Obj node(pins[k], path, where);
    PreviousPin pin;
    pin.master = asString(node.req("master"), path, where + ".master");
    pin.port = asString(node.req("port"), path, where + ".port");
    node.req("layer");
    pin.rect = asRect(node.req("rect_nm"), path, where + ".rect_nm");
    pin.kind = asString(node.req("kind"), path, where + ".kind");
    node.done();
    prev.pins.push_back(pin);
  }
  top.done();
  return prev;
}

std::string sha256File(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw PlanError("cannot read " + path);
  std::ostringstream buffer;
  buffer << in.rdbuf();
  std::string content = buffer.str();
  unsigned char digest[EVP_MAX_MD_SIZE];
  unsigned int length = 0;
  if (!EVP_Digest(content.data(), content.size(), digest, &length, EVP_sha256(), nullptr)) {
    throw PlanError("SHA-256 failed on " + path);
  }
  static const char* hex = "0123456789abcdef";
  std::string text;
  for (unsigned int k = 0; k < length; ++k) {
    text += hex[digest[k] >> 4];
    text += hex[digest[k] & 15];
  }
  return text;
}

bool globMatch(const std::string& pattern, const std::string& text) {
  size_t p = 0, t = 0, star = std::string::npos, mark = 0;
  while (t < text.size()) {
    if (p < pattern.size() && (pattern[p] == '?' || pattern[p] == text[t])) {
      ++p;
      ++t;
    } else if (p < pattern.size() && pattern[p] == '*') {
      star = p++;
      mark = t;
    } else if (star != std::string::npos) {
      p = star + 1;
      t = ++mark;
    } else {
      return false;
    }
  }
  while (p < pattern.size() && pattern[p] == '*') ++p;
  return p == pattern.size();
}

std::pair<std::string, int> splitBit(const std::string& name) {
  if (!name.empty() && name.back() == ']') {
    size_t open = name.rfind('[');
    if (open != std::string::npos && open + 1 < name.size() - 1) {
      std::string digits = name.substr(open + 1, name.size() - open - 2);
      if (!digits.empty() && digits.find_first_not_of("0123456789") == std::string::npos) {
        return {name.substr(0, open), std::stoi(digits)};
      }
    }
  }
  return {name, -1};
}

ClockArrivals readClockArrivals(const std::string& path) {
  json doc = loadJson(path, "d2d-clock-1");
  Obj top(doc, path, "");
  ClockArrivals arrivals;
  arrivals.path = path;
  arrivals.sha = sha256File(path);
  top.req("format");
  arrivals.source = asString(top.req("source"), path, "source");
  const json& corners = top.req("corners");
  if (!corners.is_array() || corners.empty()) bad(path, "corners", "must be a non-empty list");
  for (size_t k = 0; k < corners.size(); ++k) {
    arrivals.corners.push_back(asString(corners[k], path, "corners[" + std::to_string(k) + "]"));
  }
  if (const json* uncertainty = top.opt("uncertainty_ps")) {
    arrivals.uncertaintyPs = asNumber(*uncertainty, path, "uncertainty_ps");
    if (!std::isfinite(arrivals.uncertaintyPs) || arrivals.uncertaintyPs < 0) {
      bad(path, "uncertainty_ps", "must be a finite figure of 0 ps or more");
    }
  }
  auto readCorners = [&](const json& node, const std::string& where) {
    Obj times(node, path, where);
    std::map<std::string, double> result;
    for (const std::string& corner : arrivals.corners) {
      double value = asNumber(times.req(corner), path, where + "." + corner);
      if (!std::isfinite(value) || value < 0) bad(path, where + "." + corner, "must be a finite arrival of 0 ps or more");
      result[corner] = value;
    }
    times.done();
    return result;
  };
  Obj dies(top.req("dies"), path, "dies");
  const json& diesNode = doc.at("dies");
  for (auto it = diesNode.begin(); it != diesNode.end(); ++it) {
    std::string where = "dies." + it.key();
    Obj die(it.value(), path, where);
    arrivals.entry[it.key()] = readCorners(die.req("entry"), where + ".entry");
    const json& instances = die.req("instances");
    if (!instances.is_object() || instances.empty()) bad(path, where + ".instances", "must be a non-empty object");
    for (auto inst = instances.begin(); inst != instances.end(); ++inst) {
      if (arrivals.instances.count(inst.key())) bad(path, where + ".instances." + inst.key(), "is named on two dies");
      arrivals.instances[inst.key()] = readCorners(inst.value(), where + ".instances." + inst.key());
      arrivals.dieOf[inst.key()] = it.key();
    }
    die.done();
    dies.req(it.key());
  }
  dies.done();
  top.done();
  return arrivals;
}

}  // namespace d2d
