#include <algorithm>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <nlohmann/json.hpp>
#include <regex>
#include <sstream>

#include "routing.h"

namespace d2d {

namespace fs = std::filesystem;
using ordered = nlohmann::ordered_json;

namespace {

void writeText(const fs::path& path, const std::string& text) {
  fs::create_directories(path.parent_path());
  std::ofstream out(path, std::ios::binary);
  out << text;
  if (!out) throw PlanError("cannot write " + path.string());
}

std::string latticeName(Coord i, Coord j) {
  auto part = [](Coord v) { return v < 0 ? "n" + std::to_string(-v) : std::to_string(v); };
  return "bump_" + part(i) + "_" + part(j);
}

bool plainIdentifier(const std::string& name) {
  static const std::regex pattern("[A-Za-z_][A-Za-z0-9_$]*");
  return std::regex_match(name, pattern);
}

std::string escaped(const std::string& name) { return plainIdentifier(name) ? name : "\\" + name + " "; }

struct BumpRecord {
  std::string inst;
  Point centre;
  std::string port;
  std::string net;
  Coord i = 0, j = 0;
};

// Verilog names of a flat list of bit-level nets: bits of a plain base name
// become a bus, anything else an escaped identifier.
struct NetNames {
  std::map<std::string, std::pair<int, int>> buses;  // base -> (lo, hi)
  std::set<std::string> scalars;
  std::set<std::string> portBases;

  void add(const std::string& name) {
    auto [base, bit] = splitBit(name);
    if (bit >= 0 && plainIdentifier(base)) {
      auto it = buses.find(base);
      if (it == buses.end()) {
        buses[base] = {bit, bit};
      } else {
        it->second.first = std::min(it->second.first, bit);
        it->second.second = std::max(it->second.second, bit);
      }
    } else {
      scalars.insert(name);
    }
  }
  std::string ref(const std::string& name) const {
    auto [base, bit] = splitBit(name);
    if (bit >= 0 && buses.count(base) && !scalars.count(base)) return base + "[" + std::to_string(bit) + "]";
    return escaped(name);
  }
};

std::string range(int lo, int hi) { return "[" + std::to_string(hi) + ":" + std::to_string(lo) + "]"; }

}  // namespace

void Planner::writeOutputs(const std::string& folderText) {
  const fs::path folder(folderText);
  const std::string bottom = dies[0].spec.name, top = dies[1].spec.name;
  std::map<std::string, int> linkOf;
  for (size_t k = 0; k < links.size(); ++k) linkOf[links[k].name] = int(k);

  // Bump pairs from one assembly point each
  std::vector<BumpRecord> bumps[2];
  std::map<int, Point> signalPoint;
  for (const Unit& unit : units) {
    Point root = masters[unit.rootMaster].sites[unit.site].u;
    for (int s : unit.signals) {
      const Link& link = links[linkOf.at(signals[s].link)];
      auto [c, m] = regions[link.route.region].pairs[link.route.pairIndex];
      Point p = bumpPoint(s);
      Point top = insts[m].toAsm.apply(unit.keys[keyOf(unit, insts[m].master)].fromRoot.apply(root));
      if (top != p) throw PlanError("internal: bump pair of " + signals[s].name + " does not meet at one point");
      signalPoint[s] = p;
    }
  }
  for (const UnregisteredPlacement& placement : unregistered) signalPoint[placement.signal] = placement.assembly;
  auto addBump = [&](Point p, const std::string& port, const std::string& netBottom, const std::string& netTop) {
    Coord i = (p.x - plan.latticeOrigin.x) / plan.pitch;
    Coord j = (p.y - plan.latticeOrigin.y) / plan.pitch;
    std::string name = latticeName(i, j);
    bumps[0].push_back({name, dies[0].toAsm.inverse().apply(p), port, netBottom, i, j});
    bumps[1].push_back({name, dies[1].toAsm.inverse().apply(p), port, netTop, i, j});
  };
  for (auto& [s, p] : signalPoint) addBump(p, signals[s].name, signals[s].net[0], signals[s].net[1]);
  int supplyBumpCount = 0;
  for (const SupplyBump& bump : supplyBumps()) {
    addBump(bump.assembly, bump.net, bump.net, bump.net);
    ++supplyBumpCount;
  }
  for (int d = 0; d < 2; ++d) {
    std::sort(bumps[d].begin(), bumps[d].end(), [](const BumpRecord& x, const BumpRecord& y) {
      return x.j != y.j ? x.j < y.j : x.i < y.i;
    });
    std::ostringstream text;
    text << "# d2dplan bump map, die " << dies[d].spec.name << ", frame die, unit um\n";
    for (const BumpRecord& bump : bumps[d]) {
      text << bump.inst << " " << plan.bumpCell << " " << micron(bump.centre.x) << " " << micron(bump.centre.y) << " "
           << bump.port << " " << bump.net << "\n";
    }
    writeText(folder / "bumpmaps" / (dies[d].spec.name + ".bmap"), text.str());
  }

  // Assembly
  {
    std::ostringstream dbx;
    dbx << "# d2dplan assembly of " << plan.name << "; bottom " << bottom << ", top " << top << "\n"
        << "Header:\n  version: \"1.0\"\n  unit: \"micron\"\n  precision: 1000\n  include:\n"
        << "    - " << bottom << ".3dbv\n    - " << top << ".3dbv\n"
        << "Design:\n  name: " << plan.name << "\n"
        << "ChipletInst:\n";
    for (int d = 0; d < 2; ++d) dbx << "  " << dies[d].spec.name << ":\n    reference: " << dies[d].fp.design << "\n";
    dbx << "Stack:\n";
    for (int d = 0; d < 2; ++d) {
      const DieSpec& spec = dies[d].spec;
      char z[64];
      std::snprintf(z, sizeof z, "%.3f", spec.zUm);
      dbx << "  " << spec.name << ":\n    loc: [" << micron(spec.loc.x) << ", " << micron(spec.loc.y) << "]\n"
          << "    z: " << z << "\n    orient: " << spec.orient << "\n";
    }
    dbx << "Connection:\n  d2d:\n    top: " << top << ".regions.front\n    bot: " << bottom
        << ".regions.front\n    thickness: 0.0\n";
    writeText(folder / "assembly" / (plan.name + ".3dbx"), dbx.str());
    for (int d = 0; d < 2; ++d) {
      const DieData& die = dies[d];
      std::string w = micron(die.fp.size.x), h = micron(die.fp.size.y);
      char thickness[64];
      std::snprintf(thickness, sizeof thickness, "%.3f", die.spec.thicknessUm);
      std::ostringstream dbv;
      dbv << "# d2dplan chiplet definition of die " << die.spec.name << "\n"
          << "Header:\n  version: \"1.0\"\n  unit: \"micron\"\n  precision: 1000\n"
          << "ChipletDef:\n  " << die.fp.design << ":\n    type: die\n"
          << "    design_area: [" << w << ", " << h << "]\n    thickness: " << thickness << "\n";
      if (!plan.techLef.empty()) {
        dbv << "    external:\n      APR_tech_file: [" << plan.techLef << "]\n";
        if (!plan.cellLefs.empty()) {
          dbv << "      LEF_file: [";
          for (size_t k = 0; k < plan.cellLefs.size(); ++k) dbv << (k ? ", " : "") << plan.cellLefs[k];
          dbv << "]\n";
        }
      }
      dbv << "    regions:\n      front:\n        side: front\n"
          << "        coords: [[0.000, 0.000], [" << w << ", 0.000], [" << w << ", " << h << "], [0.000, " << h
          << "]]\n"
          << "        bmap: ../bumpmaps/" << die.spec.name << ".bmap\n";
      writeText(folder / "assembly" / (die.spec.name + ".3dbv"), dbv.str());
    }
  }

  // Decisions
  ordered decisions;
  decisions["format"] = "d2d-decisions-1";
  decisions["inputs"] = {{"bumpplan", plan.sha},
                         {"floorplans", {{dies[0].spec.name, dies[0].fp.sha}, {dies[1].spec.name, dies[1].fp.sha}}}};
  if (hasClockArrivals) decisions["inputs"]["clocks"] = clockArrivals.sha;
  decisions["tolerance_nm"] = tolerance();
  decisions["links"] = ordered::array();
  for (const Link& link : links) {
    const int a = link.srcDie, b = 1 - a;
    ordered entry;
    entry["name"] = link.name;
    entry["source"] = {{"die", dies[a].spec.name}, {"instance", insts[link.srcInst].name}};
    entry["sink"] = {{"die", dies[b].spec.name}, {"instance", insts[link.sinkInst].name}};
    entry["width"] = link.width;
    ordered route = ordered::array();
    const auto& pa = link.route.pathSrc;
    const auto& pb = link.route.pathSink;
    for (size_t j = 0; j < pa.size(); ++j) {
      std::string role = j == 0 ? "source" : (j + 1 == pa.size() ? "bond" : "feedthrough");
      route.push_back({{"die", dies[a].spec.name}, {"instance", insts[pa[j]].name}, {"role", role}});
    }
    for (size_t j = 0; j < pb.size(); ++j) {
      std::string role = j + 1 == pb.size() ? "sink" : (j == 0 ? "bond" : "feedthrough");
      route.push_back({{"die", dies[b].spec.name}, {"instance", insts[pb[j]].name}, {"role", role}});
    }
    entry["route"] = route;
    if (pa.size() > 1) {
      entry["channel"] = {{"master", masters[insts[pa[1]].master].name}, {"index", int(pa.size()) - 2}};
    } else if (pb.size() > 1) {
      entry["channel"] = {{"master", masters[insts[pb[0]].master].name}, {"index", 0}};
    }
    decisions["links"].push_back(entry);
  }
  decisions["signals"] = ordered::array();
  for (auto& [s, p] : signalPoint) {
    const Signal& signal = signals[s];
    ordered entry;
    entry["name"] = signal.name;
    entry["link"] = signal.unregistered ? ordered(nullptr) : ordered(signal.link);
    entry["site"] = {(p.x - plan.latticeOrigin.x) / plan.pitch, (p.y - plan.latticeOrigin.y) / plan.pitch};
    entry["assembly_nm"] = {p.x, p.y};
    bool registered = !signal.unregistered;
    entry["cost_nm"] = registered ? signalCost[s] : 0;
    entry["best_free_cost_nm"] = registered ? signalBestFree[s] : 0;
    std::string code = registered ? reasonCode[s] : "";
    std::string detail = registered ? reasonDetail[s] : "";
    entry["reason"] = code.empty() ? ordered(nullptr) : ordered({{"code", code}, {"detail", detail}});
    decisions["signals"].push_back(entry);
  }
  decisions["pins"] = ordered::array();
  for (const Pin& pin : pins) {
    const PinLayer& layer = dies[masters[pin.master].die].fp.pinLayer;
    decisions["pins"].push_back({{"master", masters[pin.master].name},
                                 {"port", pin.port},
                                 {"layer", layer.name},
                                 {"rect_nm", {pin.rect.xlo, pin.rect.ylo, pin.rect.xhi, pin.rect.yhi}},
                                 {"kind", pin.kind}});
  }
  decisions["budgets"] = ordered::array();
  for (const Budget& budget : budgets) {
    ordered entry;
    entry["signal"] = signals[budget.signal].name;
    entry["period_ps"] = budget.periodPs;
    entry[bottom + "_ps"] = budget.dieShare[0];
    entry[top + "_ps"] = budget.dieShare[1];
    entry["bond_ps"] = plan.timing.bondDelayPs;
    entry["skew_ps"] = budget.skewPs;
    entry["hold_min_ps"] = {{bottom, budget.holdMin[0]}, {top, budget.holdMin[1]}};
    decisions["budgets"].push_back(entry);
  }
  writeText(folder / "decisions.json", decisions.dump(2) + "\n");

  // Wrappers
  std::map<int, std::string> wrapperPath;
  for (size_t mi = 0; mi < masters.size(); ++mi) {
    const MasterData& md = masters[mi];
    if (md.hardenedAs == md.name) continue;
    std::ostringstream v;
    v << "// d2dplan feedthrough wrapper of " << md.name << "\n";
    std::vector<std::pair<std::string, std::string>> decls;
    std::map<std::string, std::pair<int, int>> origRange;
    std::map<std::string, std::string> origDir;
    std::vector<std::string> origOrder;
    for (const MasterPort& port : md.master->ports) {
      if (!origRange.count(port.bus)) {
        origOrder.push_back(port.bus);
        origRange[port.bus] = {port.bit, port.bit};
        origDir[port.bus] = port.direction;
      }
      auto& r = origRange[port.bus];
      r.first = std::min(r.first, port.bit);
      r.second = std::max(r.second, port.bit);
    }
    std::vector<std::string> names;
    for (const std::string& bus : origOrder) names.push_back(bus);
    for (auto& [bus, def] : portDefs[int(mi)]) {
      if (def.added) names.push_back(bus);
    }
    v << "module " << md.hardenedAs << " (";
    for (size_t k = 0; k < names.size(); ++k) v << (k ? ",\n    " : "\n    ") << escaped(names[k]);
    v << "\n);\n";
    for (const std::string& bus : origOrder) {
      auto r = origRange[bus];
      v << "  " << origDir[bus] << " " << (r.first >= 0 ? range(r.first, r.second) + " " : "") << escaped(bus)
        << ";\n";
    }
    for (auto& [bus, def] : portDefs[int(mi)]) {
      if (def.added) v << "  " << def.direction << " " << range(0, def.width - 1) << " " << bus << ";\n";
    }
    v << "\n  " << md.name << " u_core (";
    for (size_t k = 0; k < origOrder.size(); ++k) {
      v << (k ? ",\n    ." : "\n    .") << escaped(origOrder[k]) << "(" << escaped(origOrder[k]) << ")";
    }
    v << "\n  );\n";
    int count = 0;
    for (const PassThrough& pass : passThroughs[int(mi)]) {
      v << "\n  // " << pass.from << " to " << pass.to << "\n";
      for (int bit = 0; bit < pass.width; ++bit) {
        v << "  BUFx2_ASAP7_75t_R u_ft_" << count++ << " (.A(" << pass.from << "[" << bit << "]), .Y(" << pass.to << "["
          << bit << "]));\n";
      }
    }
    if (tiedPorts.count(int(mi))) v << "\n  // tie-low outputs, joined to their channel inputs where a copy leaves them open\n";
    int ties = 0;
    for (const std::string& port : tiedPorts[int(mi)]) {
      v << "  TIELOx1_ASAP7_75t_R u_tie_" << ties++ << " (.L(" << tiePort(port) << "));\n";
    }
    v << "endmodule\n";
    wrapperPath[int(mi)] = "wrappers/" + md.hardenedAs + ".v";
    writeText(folder / wrapperPath[int(mi)], v.str());
  }

  // Die-top netlists
  std::string netlistPath[2];
  for (int d = 0; d < 2; ++d) {
    const DieData& die = dies[d];
    std::map<int, std::map<std::string, std::string>> conn;  // inst -> port bit -> net
    std::map<std::string, std::string> netPort;
    std::vector<std::string> netOrder;
    for (const Net& net : die.fp.nets) {
      netOrder.push_back(net.name);
      if (net.port) netPort[net.name] = *net.port;
      for (const NetPin& pin : net.pins) conn[instByName(d, pin.instance)][pin.pin] = net.name;
    }
    for (const Link& link : links) {
      RouteUse use = describeRoute(*this, link, link.route);
      for (int s : link.signals) {
        const Signal& signal = signals[s];
        int bit = std::max(signal.bit, 0);
        const std::string& original = signal.net[d];
        auto [base, netBit] = splitBit(original);
        auto hopNet = [&, base = base, netBit = netBit](size_t hop) {
          return bitName(base + "_ft" + std::to_string(hop), netBit);
        };
        auto portBit = [&](int inst, const std::string& bus) {
          return portDefs[insts[inst].master][bus].added ? bitName(bus, bit) : signal.pin[d];
        };
        size_t hop = 0;
        for (const FacePair& face : use.faces) {
          if (insts[face.instX].die != d) continue;
          std::string net = hopNet(hop++);
          conn[face.instX][portBit(face.instX, face.busX)] = net;
          conn[face.instY][portBit(face.instY, face.busY)] = net;
          netOrder.push_back(net);
        }
        if (hop > 0) {
          int bondInst = use.bondInst[d];
          conn[bondInst][bitName(use.bondBus[d], bit)] = original;
        }
      }
    }

    // Channel inputs a copy leaves open go to the tie output beside them.
    for (size_t k = 0; k < insts.size(); ++k) {
      if (insts[k].die != d) continue;
      int mi = insts[k].master;
      for (auto& [bus, def] : portDefs[mi]) {
        if (!def.added || def.direction != "input") continue;
        for (int bit = 0; bit < def.width; ++bit) {
          std::string port = bitName(bus, bit);
          if (conn[int(k)].count(port)) continue;
          if (!tiedPorts[mi].count(port)) {
            throw PlanError("input " + port + " of " + insts[k].name +
                            " carries no link in any copy, so it has no pin or tie");
          }
          std::string net = bitName(insts[k].name + "_" + bus + "_tie", bit);
          conn[int(k)][port] = net;
          conn[int(k)][tiePort(port)] = net;
          netOrder.push_back(net);
        }
      }
    }

    NetNames names;
    std::map<std::string, std::string> portDir;
    std::vector<std::string> portBases;
    std::map<std::string, std::pair<int, int>> portRange;
    for (const DiePort& port : die.fp.ports) {
      auto [base, bit] = splitBit(port.name);
      if (!portRange.count(base)) {
        portBases.push_back(base);
        portRange[base] = {bit, bit};
        portDir[base] = port.direction;
      }
      portRange[base].first = std::min(portRange[base].first, bit);
      portRange[base].second = std::max(portRange[base].second, bit);
    }
    auto portRef = [&](const std::string& port) {
      auto [base, bit] = splitBit(port);
      return bit >= 0 ? escaped(base) + "[" + std::to_string(bit) + "]" : escaped(port);
    };
    for (const std::string& net : netOrder) {
      if (!netPort.count(net)) names.add(net);
    }
    std::ostringstream v;
    v << "// d2dplan die-top netlist of " << die.fp.design << "\n";
    v << "module " << die.fp.design << " (";
    for (size_t k = 0; k < portBases.size(); ++k) v << (k ? ",\n    " : "\n    ") << escaped(portBases[k]);
    v << "\n);\n";
    for (const std::string& base : portBases) {
      auto r = portRange[base];
      v << "  " << portDir[base] << " " << (r.first >= 0 ? range(r.first, r.second) + " " : "") << escaped(base)
        << ";\n";
    }
    for (auto& [base, r] : names.buses) {
      if (!names.scalars.count(base) && !portRange.count(base)) v << "  wire " << range(r.first, r.second) << " " << base << ";\n";
    }
    for (const std::string& scalar : names.scalars) {
      if (!portRange.count(scalar)) v << "  wire " << escaped(scalar) << ";\n";
    }
    int open = 0;
    std::ostringstream body;
    for (size_t k = 0; k < insts.size(); ++k) {
      if (insts[k].die != d) continue;
      const MasterData& md = masters[insts[k].master];
      body << "\n  " << md.hardenedAs << " " << escaped(insts[k].name) << " (";
      std::vector<std::pair<std::string, std::vector<std::pair<int, std::string>>>> buses;
      std::map<std::string, size_t> busIndex;
      auto addBit = [&](const std::string& bus, int bit, const std::string& pin) {
        if (!busIndex.count(bus)) {
          busIndex[bus] = buses.size();
          buses.push_back({bus, {}});
        }
        std::string expr;
        auto it = conn[int(k)].find(pin);
        if (it != conn[int(k)].end()) {
          expr = netPort.count(it->second) ? portRef(netPort[it->second]) : names.ref(it->second);
        }
        buses[busIndex[bus]].second.push_back({bit, expr});
      };
      for (const MasterPort& port : md.master->ports) addBit(port.bus, port.bit, port.name);
      for (auto& [bus, def] : portDefs[insts[k].master]) {
        if (!def.added) continue;
        for (int bit = 0; bit < def.width; ++bit) addBit(bus, bit, bitName(bus, bit));
      }
      bool firstPort = true;
      for (auto& [bus, bits] : buses) {
        std::sort(bits.begin(), bits.end(), [](const auto& x, const auto& y) { return x.first > y.first; });
        bool any = false;
        for (auto& [bit, expr] : bits) any |= !expr.empty();
        if (!any) continue;
        std::string value;
        if (bits.size() == 1) {
          value = bits[0].second.empty() ? "" : bits[0].second;
        } else {
          value = "{";
          for (size_t b = 0; b < bits.size(); ++b) {
            std::string expr = bits[b].second;
            if (expr.empty()) {
              expr = "d2dplan_open_" + std::to_string(open++);
              v << "  wire " << expr << ";\n";
            }
            value += (b ? ", " : "") + expr;
          }
          value += "}";
        }
        body << (firstPort ? "\n    ." : ",\n    .") << escaped(bus) << "(" << value << ")";
        firstPort = false;
      }
      body << "\n  );\n";
    }
    v << body.str() << "endmodule\n";
    netlistPath[d] = "verilog/" + die.fp.design + ".v";
    writeText(folder / netlistPath[d], v.str());
  }

  // Ports outside the plan
  const PackageTiming& outside = plan.timing.package;
  std::map<int, std::map<std::string, std::string>> packagePorts;
  std::map<int, std::set<std::string>> resetPorts;
  for (int d = 0; d < 2; ++d) {
    for (const Net& net : dies[d].fp.nets) {
      if (!net.port) continue;
      const std::string& diePort = *net.port;
      auto unregistered = plan.unregistered.find(diePort);
      bool reset = std::find(outside.resetPorts.begin(), outside.resetPorts.end(), diePort) !=
                       outside.resetPorts.end() ||
                   (unregistered != plan.unregistered.end() && unregistered->second == "reset");
      if (!reset && globMatch(plan.bondPortPattern, diePort)) continue;
      for (const NetPin& pin : net.pins) {
        int mi = insts[instByName(d, pin.instance)].master;
        const Master& master = *masters[mi].master;
        auto port = master.portIndex.find(pin.pin);
        if (pin.pin == master.clockPort || port == master.portIndex.end()) continue;
        if (reset) {
          resetPorts[mi].insert(pin.pin);
        } else {
          packagePorts[mi][pin.pin] = master.ports[port->second].direction;
        }
      }
    }
  }

  // Interface budgets
  for (size_t mi = 0; mi < masters.size(); ++mi) {
    const MasterData& md = masters[mi];
    bool hasPorts = portBudgets.count(int(mi)) || pathBudgets.count(int(mi)) || packagePorts.count(int(mi)) ||
                    resetPorts.count(int(mi));
    if (!hasPorts) continue;
    const ClockSpec& clock = plan.timing.clocks.at(dies[md.die].spec.name);
    std::ostringstream sdc;
    sdc << "# d2dplan interface budget of " << md.hardenedAs << ", clock " << clock.name << ", ps\n";
    for (auto& [port, budget] : portBudgets[int(mi)]) {
      const char* kind = budget.isInput ? "set_input_delay" : "set_output_delay";
      sdc << kind << " -max " << budget.maxExternal << " -clock " << clock.name << " [get_ports {" << port << "}]\n";
      sdc << kind << " -min " << budget.minExternal << " -clock " << clock.name << " [get_ports {" << port << "}]\n";
    }
    if (pathBudgets.count(int(mi))) {
      sdc << "\n# pass-through ports, no port buffers\n";
      for (const PathBudget& path : pathBudgets[int(mi)]) {
        sdc << "set_max_delay " << path.maxPs << " -from [get_ports {" << path.from << "}] -to [get_ports {" << path.to
            << "}]\n";
        sdc << "set_min_delay " << path.minPs << " -from [get_ports {" << path.from << "}] -to [get_ports {" << path.to
            << "}]\n";
      }
    }

    std::string clocked = " -clock " + clock.name + " [get_ports {";
    if (packagePorts.count(int(mi))) {
      sdc << "\n# package ports\n";
      for (auto& [port, direction] : packagePorts[int(mi)]) {
        bool input = direction == "input";
        const char* kind = input ? "set_input_delay" : "set_output_delay";
        sdc << kind << " -max " << (input ? outside.inputMaxPs : outside.outputMaxPs) << clocked << port << "}]\n";
        sdc << kind << " -min " << (input ? outside.inputMinPs : outside.outputMinPs) << clocked << port << "}]\n";
      }
    }
    for (const std::string& port : resetPorts[int(mi)]) {
      sdc << "\n# reset " << port << "\n";
      sdc << "set_input_delay -max " << outside.inputMaxPs << clocked << port << "}]\n";
      sdc << "set_input_delay -min " << outside.inputMinPs << clocked << port << "}]\n";
      sdc << "# The reset asserts asynchronously and is released through the two-flop reset synchronizer,\n"
          << "# so its path keeps only a bound and no removal check.\n";
      sdc << "set_max_delay -ignore_clock_latency " << outside.resetMaxDelayPs << " -from [get_ports {" << port
          << "}]\n";
      sdc << "set_false_path -hold -from [get_ports {" << port << "}]\n";
    }

    sdc << "\n# clock at the partition pin\n";
    sdc << "set_clock_transition " << outside.clockTransitionPs << " [get_clocks " << clock.name << "]\n";
    sdc << "# placeholder until the die clock arrivals are measured\n";
    sdc << "set_clock_latency -source " << outside.clockSourceLatencyPs << " [get_clocks " << clock.name << "]\n";
    writeText(folder / "sdc" / (md.hardenedAs + ".budget.sdc"), sdc.str());
  }

  // Change list
  ordered changesJson;
  changesJson["format"] = "d2d-changes-1";
  changesJson["inputs"] = {
      {"floorplans", {{dies[0].spec.name, dies[0].fp.sha}, {dies[1].spec.name, dies[1].fp.sha}}}};
  changesJson["masters"] = ordered::object();
  for (size_t mi = 0; mi < masters.size(); ++mi) {
    ordered list = ordered::array();
    for (const Pin& pin : pins) {
      if (pin.master != int(mi)) continue;
      list.push_back({{"port", pin.port},
                      {"layer", dies[masters[mi].die].fp.pinLayer.name},
                      {"rect_nm", {pin.rect.xlo, pin.rect.ylo, pin.rect.xhi, pin.rect.yhi}}});
    }
    if (list.empty()) continue;
    ordered entry;
    entry["hardened_as"] = masters[mi].hardenedAs;
    if (wrapperPath.count(int(mi))) entry["wrapper"] = wrapperPath[int(mi)];
    entry["pins"] = list;
    changesJson["masters"][masters[mi].name] = entry;
  }
  changesJson["dies"] = ordered::object();
  for (int d = 0; d < 2; ++d) {
    ordered list = ordered::array();
    for (const BumpRecord& bump : bumps[d]) {
      list.push_back({{"inst", bump.inst},
                      {"cell", plan.bumpCell},
                      {"center_nm", {bump.centre.x, bump.centre.y}},
                      {"net", bump.net}});
    }
    changesJson["dies"][dies[d].spec.name] = {{"netlist", netlistPath[d]},
                                              {"bumpmap", "bumpmaps/" + dies[d].spec.name + ".bmap"},
                                              {"bumps", list}};
  }
  writeText(folder / "changes.json", changesJson.dump(2) + "\n");

  // Report
  std::ostringstream report;
  report << "d2dplan report for " << plan.name << "\n\n";
  report << "Frame: " << frameText() << "\n";
  report << "Tolerance: " << micron(tolerance()) << " um (" << tolerance() << " nm), half the bump pitch of "
         << plan.pitch << " nm\n\n";
  int signalCount = 0, feedthroughLinks = 0;
  for (const Signal& signal : signals) signalCount += signal.unregistered ? 0 : 1;
  for (const Link& link : links) feedthroughLinks += link.route.feedthroughs > 0 ? 1 : 0;
  report << "Summary\n";
  report << "  registered bond signals  " << signalCount << " in " << links.size() << " links\n";
  report << "  unregistered signals     " << unregistered.size() << "\n";
  report << "  site groups (units)      " << units.size() << "\n";
  report << "  signal bumps per die     " << signalPoint.size() << "\n";
  report << "  supply bumps per die     " << supplyBumpCount << "\n";
  report << "  links on feedthroughs    " << feedthroughLinks << "\n";
  report << "  route search             " << searchNodes << " nodes, "
         << (searchExhaustive ? "exhaustive" : "stopped at the node limit, best found kept") << "\n\n";
  report << "Bond regions\n";
  for (size_t r = 0; r < regions.size(); ++r) {
    int poor = 0;
    for (const RegionSite& rs : regions[r].sites) poor += rs.poor ? 1 : 0;
    report << "  " << regions[r].name << ": " << regions[r].pairs.size() << " instance pairs (";
    for (size_t k = 0; k < regions[r].pairs.size(); ++k) {
      report << (k ? ", " : "") << insts[regions[r].pairs[k].first].name << "/" << insts[regions[r].pairs[k].second].name;
    }
    report << "), " << regions[r].sites.size() << " signal sites, " << poor << " over SRAM\n";
  }
  report << "\nSite groups\n";
  for (const SiteGroup& group : groups) {
    int poor = 0;
    for (bool p : group.poor) poor += p ? 1 : 0;
    report << "  " << group.name << ": " << group.sites.size() << " sites (" << poor << " poor), "
           << group.units.size() << " used\n";
  }
  report << "\nRoutes\n";
  for (const Link& link : links) {
    report << "  " << link.name << " (" << link.width << " bits):";
    for (int inst : link.route.pathSrc) report << " " << insts[inst].name;
    report << " |";
    for (int inst : link.route.pathSink) report << " " << insts[inst].name;
    report << ", estimate " << link.route.delayPs << " ps" << (link.kept ? ", kept" : "") << "\n";
  }
  report << "\nEdge pins\n";
  std::map<std::pair<int, int>, int> edgeUse;
  for (const Pin& pin : pins) {
    if (pin.kind == "edge" || pin.kind == "feedthrough") edgeUse[{pin.master, pin.side}] += 1;
  }
  for (const auto& [key, count] : edgeUse) {
    report << "  " << masters[key.first].hardenedAs << " " << sideName(key.second) << ": " << count << " of "
           << edgeCapacity.at(key) << " positions\n";
  }
  if (edgeUse.empty()) report << "  none\n";
  report << "  die-top M8 supply stripes: " << dies[0].spec.name << " " << stripes[0].size() << ", "
         << dies[1].spec.name << " " << stripes[1].size() << "\n";
  report << "\nReasons\n";
  int reasons = 0;
  for (const auto& entry : decisions["signals"]) {
    if (entry["reason"].is_null()) continue;
    report << "  " << entry["name"].get<std::string>() << ": " << entry["reason"]["code"].get<std::string>() << ", "
           << entry["reason"]["detail"].get<std::string>() << "\n";
    ++reasons;
  }
  if (reasons == 0) report << "  none\n";
  if (hasPrevious) {
    report << "\nChanges against " << previous.path << (options_.fullReplan ? " (full replan)" : "") << "\n";
    if (changes.empty()) report << "  none\n";
    for (const std::string& line : changes) report << "  " << line << "\n";
  }
  if (!notes.empty()) {
    report << "\nNotes\n";
    for (const std::string& note : notes) report << "  " << note << "\n";
  }
  writeText(folder / "report.txt", report.str());
}

}  // namespace d2d
