#include <chrono>
#include <cmath>
#include <memory>
#include <set>

#include "cases.h"
#include "planner.h"
#include "routing.h"
#include "stack.h"
#include "testing.h"

using namespace d2d;

namespace {

enum class Until { Frames, Routes, Pins, Budgets };

// Runs the stages up to the given one on a case written to disk.
std::unique_ptr<Planner> stages(cases::Case& c, const std::string& name, Until until) {
  Options options;
  options.bumpPlan = c.write(name);
  options.out = (c.folder / "out").string();
  auto planner = std::make_unique<Planner>(options);
  planner->load();
  planner->buildFrames();
  if (until == Until::Frames) return planner;
  planner->buildRegions();
  planner->collectSignals();
  planner->buildAbutments();
  planner->buildEdgeSlots();
  planner->routeLinks();
  if (until == Until::Routes) return planner;
  planner->buildUnits();
  planner->assignSites();
  planner->placePins();
  if (until == Until::Pins) return planner;
  planner->computeBudgets();
  return planner;
}

std::string refusal(cases::Case& c, const std::string& name) {
  try {
    stages(c, name, Until::Budgets);
  } catch (const PlanError& error) {
    return error.what();
  }
  throw testing::Failure(name + ": planned, but a refusal was expected");
}

void expectText(const std::string& text, const std::string& part) {
  if (text.find(part) == std::string::npos) throw testing::Failure("\"" + part + "\" not in: " + text);
}

const Link& linkNamed(const Planner& p, const std::string& name) {
  for (const Link& link : p.links) {
    if (link.name == name) return link;
  }
  throw testing::Failure("no link " + name);
}

// The same stack with x and y exchanged, so that a row of copies becomes a
// column. MX and MY trade places, and so do the top die flips.
cases::Case transposed(cases::Case c) {
  auto swapPair = [](cases::json& pair) { std::swap(pair[0], pair[1]); };
  auto swapRect = [](cases::json& rect) {
    std::swap(rect[0], rect[1]);
    std::swap(rect[2], rect[3]);
  };
  auto swapMirror = [](cases::json& orient) {
    const std::map<std::string, std::string> other{{"MX", "MY"}, {"MY", "MX"}, {"MZ_MX", "MZ_MY"}, {"MZ_MY", "MZ_MX"}};
    auto found = other.find(orient.get<std::string>());
    if (found != other.end()) orient = found->second;
  };

  for (cases::json* die : {&c.compute, &c.memory}) {
    cases::json& fp = *die;
    swapPair(fp["size_nm"]);
    fp["pin_layer"]["direction"] = fp["pin_layer"]["direction"] == "vertical" ? "horizontal" : "vertical";
    for (auto& [name, master] : fp["masters"].items()) {
      swapPair(master["size_nm"]);
      for (cases::json& blockage : master["blockages"]) swapRect(blockage["rect_nm"]);
      for (auto& [port, location] : master["registers"].items()) swapPair(location);
    }
    for (cases::json& inst : fp["instances"]) {
      swapPair(inst["origin_nm"]);
      swapMirror(inst["orient"]);
    }
  }

  cases::json& plan = c.bumpplan;
  swapPair(plan["lattice_origin_nm"]);
  swapPair(plan["supply_pattern"]["period"]);
  for (cases::json& site : plan["supply_pattern"]["sites"]) swapPair(site["offset"]);
  for (cases::json& die : plan["dies"]) {
    swapPair(die["loc_nm"]);
    swapMirror(die["orient"]);
  }
  return c;
}

stack::Options symmetricSupply(stack::Options o) {
  o.periodX = 8;
  o.periodY = 8;
  o.supply = {{0, 0, "VDD"}, {0, 7, "VDD"}, {7, 0, "VDD"}, {7, 7, "VDD"},
              {3, 3, "VSS"}, {3, 4, "VSS"}, {4, 3, "VSS"}, {4, 4, "VSS"}};
  return o;
}

}  // namespace

// Lattice phase
TEST(lattice_accepts_aligned_mirrored_copies) {
  cases::Case c = stack::build({});
  auto p = stages(c, "lattice_ok", Until::Frames);
  for (const MasterData& md : p->masters) {
    CHECK_EQ(md.phaseX, Coord(960));
    CHECK_EQ(md.phaseY, Coord(960));
    CHECK(!md.sites.empty());
  }
}

TEST(lattice_refuses_origin_off_the_cell_corners) {
  cases::Case c = stack::build({});
  c.compute["instances"][2]["origin_nm"][0] = c.compute["instances"][2]["origin_nm"][0].get<int>() + 640;
  c.compute["size_nm"][0] = c.compute["size_nm"][0].get<int>() + 1920;
  c.compute["instances"][3]["origin_nm"][0] = c.compute["instances"][3]["origin_nm"][0].get<int>() + 1920;
  expectText(refusal(c, "lattice_nudge"), "instance u_lane1 on die compute: off the bump lattice, residue (640, 0) nm");
}

TEST(lattice_refuses_top_die_that_flips_off_phase) {
  cases::Case c = stack::build({});
  c.bumpplan["dies"][1]["loc_nm"][0] = c.bumpplan["dies"][1]["loc_nm"][0].get<int>() + 320;
  expectText(refusal(c, "lattice_flip"), "on die memory: off the bump lattice, residue (1600, 0) nm");
}

// Supply pattern in master coordinates
TEST(supply_pattern_holds_under_mx) {
  cases::Case c = stack::build({});
  auto p = stages(c, "supply_ok", Until::Frames);
  for (const MasterData& md : p->masters) {
    for (int k : md.instances) {
      for (const Site& site : md.sites) {
        Point a = p->insts[k].toAsm.apply(site.u);
        std::string net = p->plan.supplyNet((a.x - 960) / 1920, (a.y - 960) / 1920);
        CHECK_EQ(net, site.supply);
      }
    }
  }
}

TEST(supply_pattern_refused_when_mx_moves_it) {
  stack::Options o;
  o.periodX = 2;
  o.periodY = 2;
  o.supply = {{0, 0, "VDD"}};
  cases::Case c = stack::build(o);
  expectText(refusal(c, "supply_bad"), "instance u_lane1 on die compute: supply sites differ from u_lane0, residue (0, 1) sites");
}

// Channel shift along a row of alternating copies
TEST(channels_shift_by_one_per_lane) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  cases::Case c = stack::build(o);
  auto p = stages(c, "channels", Until::Pins);
  const Link& far = linkNamed(*p, "d2d_lsu3_cmd");
  std::vector<std::string> path;
  for (int inst : far.route.pathSrc) path.push_back(p->insts[inst].name);
  CHECK(path == (std::vector<std::string>{"u_lsu", "u_lane0", "u_lane1", "u_lane2", "u_lane3"}));
  int lane = p->insts[far.route.pathSrc[1]].master;
  std::set<std::pair<std::string, std::string>> passes;
  for (const PassThrough& pass : p->passThroughs[lane]) passes.insert({pass.from, pass.to});
  for (const auto& expected : std::vector<std::pair<std::string, std::string>>{
           {"ft_bank_cmd_w3", "ft_bank_cmd_e2"}, {"ft_bank_cmd_w2", "ft_bank_cmd_e1"},
           {"ft_bank_cmd_w1", "ft_bank_cmd_e0"}, {"ft_bank_cmd_w0", "ft_bank_cmd_b"},
           {"ft_bank_resp_e2", "ft_bank_resp_w3"}, {"ft_bank_resp_b", "ft_bank_resp_w0"}}) {
    if (!passes.count(expected)) throw testing::Failure("missing pass-through " + expected.first + " to " + expected.second);
  }
}

TEST(edge_pins_face_each_other_in_every_copy) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  cases::Case c = stack::build(o);
  auto p = stages(c, "facing", Until::Pins);
  std::map<std::pair<int, std::string>, Rect> pinRect;
  for (const Pin& pin : p->pins) pinRect[{pin.master, pin.port}] = pin.rect;
  int faces = 0;
  for (const Link& link : p->links) {
    RouteUse use = describeRoute(*p, link, link.route);
    for (const FacePair& face : use.faces) {
      const Abutment& ab = p->abutments[face.abutment];
      for (int s : link.signals) {
        int bit = std::max(p->signals[s].bit, 0);
        auto portOf = [&](int inst, const std::string& bus) {
          return p->portDefs[p->insts[inst].master][bus].added ? bitName(bus, bit) : p->signals[s].pin[p->insts[inst].die];
        };
        Rect x = p->insts[face.instX].toDie.apply(pinRect.at({p->insts[face.instX].master, portOf(face.instX, face.busX)}));
        Rect y = p->insts[face.instY].toDie.apply(pinRect.at({p->insts[face.instY].master, portOf(face.instY, face.busY)}));
        CHECK(ab.vertical);
        CHECK_EQ(x.centre().y, y.centre().y);
        CHECK(std::llabs(x.centre().x - ab.at) < 300 && std::llabs(y.centre().x - ab.at) < 300);
        ++faces;
      }
    }
  }
  CHECK(faces > 0);
}

// A column of R0 and MY copies meets north to south as a row of R0 and MX
// copies meets east to west.
TEST(column_of_mirrored_copies_chains_a_channel_north_to_south) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  // Supply rows 1 and 2 of each period after the exchange. The die top draws
  // its M8 stripes along rows, and a stripe on a shared edge would leave it
  // no edge pin position.
  o.supply = {{1, 0, "VDD"}, {1, 3, "VDD"}, {2, 1, "VSS"}, {2, 2, "VSS"}};
  cases::Case c = transposed(stack::build(o));
  auto p = stages(c, "column", Until::Pins);

  for (const Abutment& ab : p->abutments) {
    CHECK(!ab.vertical);
    CHECK(!ab.selfFacing);
  }
  const Link& far = linkNamed(*p, "d2d_lsu3_cmd");
  std::vector<std::string> path;
  for (int inst : far.route.pathSrc) path.push_back(p->insts[inst].name);
  CHECK(path == (std::vector<std::string>{"u_lsu", "u_lane0", "u_lane1", "u_lane2", "u_lane3"}));

  std::map<std::pair<int, std::string>, Rect> pinRect;
  for (const Pin& pin : p->pins) pinRect[{pin.master, pin.port}] = pin.rect;
  int faces = 0;
  for (const Link& link : p->links) {
    RouteUse use = describeRoute(*p, link, link.route);
    for (const FacePair& face : use.faces) {
      const Abutment& ab = p->abutments[face.abutment];
      for (int s : link.signals) {
        int bit = std::max(p->signals[s].bit, 0);
        auto portOf = [&](int inst, const std::string& bus) {
          return p->portDefs[p->insts[inst].master][bus].added ? bitName(bus, bit) : p->signals[s].pin[p->insts[inst].die];
        };
        Rect x = p->insts[face.instX].toDie.apply(pinRect.at({p->insts[face.instX].master, portOf(face.instX, face.busX)}));
        Rect y = p->insts[face.instY].toDie.apply(pinRect.at({p->insts[face.instY].master, portOf(face.instY, face.busY)}));
        CHECK_EQ(x.centre().x, y.centre().x);
        CHECK(std::llabs(x.centre().y - ab.at) < 300 && std::llabs(y.centre().y - ab.at) < 300);
        ++faces;
      }
    }
  }
  CHECK(faces > 0);
}

// A row where a master faces itself
TEST(self_facing_edge_has_no_capacity_and_route_goes_round) {
  stack::Options o = symmetricSupply({});
  o.lanes = {"R0", "MY", "R0"};
  o.banks = {"R0", "R0", "R0"};
  o.bankMasters = {{1, "bank_mid"}};
  o.laneLinksFor = {0};
  o.lsuTo = {2};
  o.trackOffset = 32;
  cases::Case c = stack::build(o);
  auto p = stages(c, "selfface_detour", Until::Budgets);
  bool selfFacing = false;
  for (const Abutment& ab : p->abutments) selfFacing |= ab.selfFacing;
  CHECK(selfFacing);
  const Link& far = linkNamed(*p, "d2d_lsu2_cmd");
  CHECK_EQ(far.route.pathSrc.size(), size_t(2));
  CHECK_EQ(p->insts[far.route.pathSrc.back()].name, std::string("u_lane0"));
  CHECK_EQ(p->insts[far.route.pathSink.back()].name, std::string("u_bank2"));
}

TEST(self_facing_rows_on_both_dies_are_refused) {
  stack::Options o = symmetricSupply({});
  o.lanes = {"R0", "MY", "R0"};
  o.laneLinksFor = {0};
  o.lsuTo = {2};
  o.trackOffset = 32;
  cases::Case c = stack::build(o);
  expectText(refusal(c, "selfface_blocked"), "link d2d_lsu2_cmd: no route from u_lsu to u_bank2");
}

// Memory die offsets
TEST(offset_along_the_row_shares_one_map_per_link) {
  stack::Options o;
  o.offsetX = -3;
  o.periodX = 1;
  o.periodY = 8;
  o.supply = {{0, 0, "VDD"}, {0, 7, "VDD"}, {0, 3, "VSS"}, {0, 4, "VSS"}};
  cases::Case c = stack::build(o);
  auto p = stages(c, "offset_x", Until::Budgets);
  CHECK(p->regions.size() >= 2);
  for (const Region& region : p->regions) {
    for (const auto& [c0, m0] : region.pairs) {
      for (const RegionSite& site : region.sites) {
        Point u = p->masters[region.masterC].sites[site.siteC].u;
        CHECK(p->insts[c0].toAsm.apply(u) == p->insts[m0].toAsm.apply(region.map.apply(u)));
      }
    }
  }
  // Both pins of every bit land on one assembly point
  for (const Unit& unit : p->units) {
    Point root = p->masters[unit.rootMaster].sites[unit.site].u;
    for (int s : unit.signals) {
      const Link& link = p->links[p->signalLink[s]];
      auto pair = p->regions[link.route.region].pairs[link.route.pairIndex];
      const UnitKey& top = unit.keys[p->keyOf(unit, p->insts[pair.second].master)];
      CHECK(p->bumpPoint(s) == p->insts[pair.second].toAsm.apply(top.fromRoot.apply(root)));
    }
  }
  CHECK(!p->units.empty());
}

TEST(offset_across_the_row_is_refused_with_the_residue) {
  stack::Options o;
  o.offsetY = 2;
  o.marginY = 4;
  o.periodX = 8;
  o.periodY = 1;
  o.supply = {{0, 0, "VDD"}, {7, 0, "VDD"}, {3, 0, "VSS"}, {4, 0, "VSS"}};
  cases::Case c = stack::build(o);
  std::string text = refusal(c, "offset_y");
  expectText(text, "pairs u_lane0/u_bank0 and u_lane1/u_bank1 map differently, residue (0, 7680) nm");
}

// Budgets
TEST(budgets_add_up_to_one_period) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  cases::Case c = stack::build(o);
  auto p = stages(c, "budgets", Until::Budgets);
  const Timing& t = p->plan.timing;
  CHECK_EQ(p->budgets.size(), p->signals.size());
  for (const Budget& b : p->budgets) {
    CHECK_EQ(b.dieShare[0] + b.dieShare[1] + t.bondDelayPs + t.dieSkewPs, b.periodPs);
    CHECK_EQ(b.holdMin[0] + b.holdMin[1], t.holdMarginPs + t.dieSkewPs);
    CHECK(b.holdMin[0] >= 0 && b.holdMin[1] >= 0);
    const std::string& name = p->signals[b.signal].name;
    if (name.rfind("d2d_lsu3_cmd", 0) == 0) CHECK(b.dieShare[0] > b.dieShare[1]);
  }
  for (auto& [master, list] : p->pathBudgets) {
    for (const PathBudget& path : list) CHECK(path.maxPs > 0 && path.maxPs < 1000);
  }
}

// Every candidate of the LSU link to bank 3 is checked against the period with
// the pass-throughs its budget estimate counts, the bond partition's included.
TEST(route_check_counts_every_pass_through_of_the_estimate) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  o.lsuTo = {3};
  cases::Case c = stack::build(o);
  auto p = stages(c, "route_passes", Until::Routes);
  const Timing& t = p->plan.timing;
  const Link& link = linkNamed(*p, "d2d_lsu3_cmd");
  CHECK(!link.candidates.empty());

  bool throughLanes = false;
  for (const Route& route : link.candidates) {
    RouteUse use = describeRoute(*p, link, route);
    int passes = int(route.pathSrc.size() + route.pathSink.size()) - 2;
    CHECK_EQ(int(use.passes.size()), passes);
    int wire = int(std::lround(t.wireDelayPsPerUm * double(route.length[0] + route.length[1]) / 1000.0));
    int estimate = 2 * t.registerDelayPs + wire + t.feedthroughDelayPs * passes;
    CHECK_EQ(route.delayPs, estimate + t.bondDelayPs + p->skewPs(route.pathSrc.front(), route.pathSink.back()));

    // Through lanes 0 to 3 and bonding over lane 3
    if (route.pathSrc.size() == 5 && route.pathSink.size() == 1) {
      CHECK_EQ(passes, 4);
      throughLanes = true;
    }
  }
  CHECK(throughLanes);
}

// Pins
TEST(package_figures_are_read_as_given) {
  cases::Case c = stack::build({});
  auto p = stages(c, "package_read", Until::Frames);
  const PackageTiming& outside = p->plan.timing.package;
  CHECK_EQ(outside.inputMaxPs, 300);
  CHECK_EQ(outside.inputMinPs, 0);
  CHECK_EQ(outside.outputMaxPs, 160);
  CHECK_EQ(outside.outputMinPs, -60);
  CHECK_EQ(outside.resetPorts.size(), size_t(2));
  CHECK_EQ(outside.resetMaxDelayPs, 1000);
  CHECK_EQ(outside.clockTransitionPs, 20);
  CHECK_EQ(outside.clockSourceLatencyPs, 0);
}

TEST(bond_pins_sit_on_track_inside_their_pads) {
  cases::Case c = stack::build({});
  auto p = stages(c, "pins", Until::Pins);
  int bond = 0;
  for (const Pin& pin : p->pins) {
    if (pin.kind != "bond") continue;
    const MasterData& md = p->masters[pin.master];
    Point centre = pin.rect.centre();
    CHECK_EQ(floorMod(centre.x - md.trackPhase, 64), Coord(0));
    bool inside = false;
    for (const Site& site : md.sites) {
      Rect pad{site.u.x - 600, site.u.y - 600, site.u.x + 600, site.u.y + 600};
      inside |= pad.contains(pin.rect) && site.supply.empty();
    }
    CHECK(inside);
    ++bond;
  }
  CHECK(bond > 0);
}

// Edge pins against the die top's bridges and supply stripes
namespace {

stack::Options wideLsuLinks() {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  o.tilePitches = 12;
  o.lsuCommand = 16;
  o.lsuResponse = 8;
  return o;
}

// Every edge pin as placed in each copy where it meets its partner.
std::vector<std::pair<int, Rect>> facingPins(const Planner& p) {
  std::map<std::pair<int, std::string>, Rect> pinRect;
  for (const Pin& pin : p.pins) pinRect[{pin.master, pin.port}] = pin.rect;
  std::vector<std::pair<int, Rect>> found;
  for (const Link& link : p.links) {
    RouteUse use = describeRoute(p, link, link.route);
    for (const FacePair& face : use.faces) {
      for (int s : link.signals) {
        int bit = std::max(p.signals[s].bit, 0);
        for (auto [inst, bus] : {std::make_pair(face.instX, face.busX), std::make_pair(face.instY, face.busY)}) {
          int master = p.insts[inst].master;
          auto def = p.portDefs.at(master).find(bus);
          bool added = def != p.portDefs.at(master).end() && def->second.added;
          std::string port = added ? bitName(bus, bit) : p.signals[s].pin[p.insts[inst].die];
          found.push_back({inst, p.insts[inst].toDie.apply(pinRect.at({master, port}))});
        }
      }
    }
  }
  return found;
}

// Die y bands of the stripes the die-top flow draws, from the case files alone:
// a 320 nm stripe on every gap between bump rows whose supply pads carry one net.
std::vector<std::pair<Coord, Coord>> stripeBands(const cases::Case& c, bool top) {
  const cases::json& plan = c.bumpplan;
  Coord pitch = plan["pitch_nm"], ox = plan["lattice_origin_nm"][0], oy = plan["lattice_origin_nm"][1];
  int px = plan["supply_pattern"]["period"][0], py = plan["supply_pattern"]["period"][1];
  Coord lx = plan["dies"][1]["loc_nm"][0], ly = plan["dies"][1]["loc_nm"][1];
  Coord memoryHeight = c.memory["size_nm"][1];
  Rect overlap = Rect{0, 0, c.compute["size_nm"][0], c.compute["size_nm"][1]}.intersect(
      Rect{lx, ly, lx + Coord(c.memory["size_nm"][0]), ly + memoryHeight});
  std::map<Coord, std::set<std::string>> gaps;
  for (Coord j = -2; oy + j * pitch < overlap.yhi; ++j) {
    for (Coord i = -2; ox + i * pitch < overlap.xhi; ++i) {
      Coord x = ox + i * pitch, y = oy + j * pitch;
      if (!overlap.contains(Rect{x - 600, y - 600, x + 600, y + 600})) continue;
      for (const auto& site : plan["supply_pattern"]["sites"]) {
        if (site["offset"][0] != floorMod(i, px) || site["offset"][1] != floorMod(j, py)) continue;
        Coord dieY = !top ? y : (plan["dies"][1]["orient"] == "MZ_MX" ? ly + memoryHeight - y : y - ly);
        gaps[dieY - pitch / 2].insert(site["net"].get<std::string>());
        gaps[dieY + pitch / 2].insert(site["net"].get<std::string>());
      }
    }
  }
  std::vector<std::pair<Coord, Coord>> bands;
  for (const auto& [y, nets] : gaps) {
    if (nets.size() == 1) bands.push_back({y - 160, y + 160});
  }
  return bands;
}

}  // namespace

TEST(edge_pins_of_one_side_never_share_a_height) {
  cases::Case c = stack::build(wideLsuLinks());
  auto p = stages(c, "edge_heights", Until::Pins);
  std::map<std::pair<int, int>, std::vector<const Pin*>> bySide;
  for (const Pin& pin : p->pins) {
    if (pin.kind == "edge" || pin.kind == "feedthrough") bySide[{pin.master, pin.side}].push_back(&pin);
  }
  int inner = 0, outer = 0;
  for (auto& [key, list] : bySide) {
    auto [master, side] = key;
    CHECK(side == kWest || side == kEast);
    Coord edgeX = side == kWest ? 0 : p->masters[master].master->size.x;
    Coord nearest = edgeX + 1000;
    for (const Pin* pin : list) nearest = std::min<Coord>(nearest, std::llabs(pin->rect.centre().x - edgeX));
    auto onOuterTrack = [&](const Pin* pin) { return std::llabs(pin->rect.centre().x - edgeX) == nearest; };
    for (const Pin* a : list) {
      bool aOuter = onOuterTrack(a);
      (aOuter ? outer : inner) += 1;
      for (const Pin* b : list) {
        if (a == b) continue;
        Coord apart = std::llabs(a->rect.centre().y - b->rect.centre().y);
        bool bOuter = onOuterTrack(b);
        // One step (six pitches, 384 nm) on one track, half a step between the tracks
        if (aOuter == bOuter) {
          CHECK(a->rect.xlo == b->rect.xlo);
          CHECK(apart >= 384);
        } else {
          CHECK_EQ(apart % 384, Coord(192));
        }
      }
    }
  }
  CHECK(inner > 50 && outer > 50);
}

TEST(open_channel_inputs_get_a_tie_two_tracks_inside) {
  cases::Case c = stack::build(wideLsuLinks());
  auto p = stages(c, "ties", Until::Pins);
  std::map<std::pair<int, std::string>, const Pin*> byPort;
  int tiePins = 0;
  for (const Pin& pin : p->pins) {
    byPort[{pin.master, pin.port}] = &pin;
    tiePins += pin.kind == "tie" ? 1 : 0;
  }
  std::map<int, int> copies;
  for (const InstData& inst : p->insts) copies[inst.master] += 1;

  // Copies in which each added edge port meets a partner
  std::map<std::pair<int, std::string>, std::set<int>> used;
  for (const Link& link : p->links) {
    RouteUse use = describeRoute(*p, link, link.route);
    for (const FacePair& face : use.faces) {
      for (int s : link.signals) {
        int bit = std::max(p->signals[s].bit, 0);
        for (auto [inst, bus] : {std::make_pair(face.instX, face.busX), std::make_pair(face.instY, face.busY)}) {
          int master = p->insts[inst].master;
          auto def = p->portDefs.at(master).find(bus);
          if (def != p->portDefs.at(master).end() && def->second.added) used[{master, bitName(bus, bit)}].insert(inst);
        }
      }
    }
  }

  int ties = 0;
  for (auto& [key, where] : used) {
    auto [master, port] = key;
    const PortDef& def = p->portDefs.at(master).at(splitBit(port).first);
    bool open = def.direction == "input" && int(where.size()) < copies[master];
    auto tie = byPort.find({master, Planner::tiePort(port)});
    CHECK_EQ(tie != byPort.end(), open);
    if (!open) continue;
    ++ties;
    const Pin* pin = byPort.at(key);
    Coord inward = 2 * p->dies[p->masters[master].die].fp.pinLayer.pitch * (pin->side == kWest ? 1 : -1);
    CHECK(tie->second->kind == "tie");
    CHECK_EQ(tie->second->rect.xlo - pin->rect.xlo, inward);
    CHECK_EQ(tie->second->rect.ylo, pin->rect.ylo);
    CHECK_EQ(tie->second->rect.yhi, pin->rect.yhi);
  }
  CHECK(ties > 0);
  CHECK_EQ(tiePins, ties);
}

TEST(edge_pins_keep_clear_of_the_die_top_supply_stripes) {
  stack::Options rows = wideLsuLinks();
  rows.tilePitches = 16;
  rows.periodX = 1;
  rows.periodY = 8;
  rows.supply = {{0, 0, "VDD"}, {0, 7, "VDD"}, {0, 3, "VSS"}, {0, 4, "VSS"}};
  int index = 0;
  for (const stack::Options& o : {wideLsuLinks(), rows}) {
    cases::Case c = stack::build(o);
    auto p = stages(c, "edge_stripes_" + std::to_string(index++), Until::Pins);
    std::vector<std::pair<Coord, Coord>> bands[2] = {stripeBands(c, false), stripeBands(c, true)};
    CHECK(bands[0].size() > 4);
    int checked = 0;
    for (const auto& [inst, rect] : facingPins(*p)) {
      for (const auto& [lo, hi] : bands[p->insts[inst].die]) {
        // M8 spacing and half the bridge width beyond each pin end
        if (rect.ylo - 60 < hi && rect.yhi + 60 > lo) {
          throw testing::Failure(p->insts[inst].name + " pin at y " + std::to_string(rect.centre().y) +
                                 " is bridged within 60 nm of the stripe at " + std::to_string(lo) + " to " +
                                 std::to_string(hi));
        }
      }
      ++checked;
    }
    CHECK(checked > 100);
  }
}

// A stack A lane edge against the 304 pins it carries
TEST(edge_capacity_at_stack_a_size) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  o.tilePitches = 40;
  o.laneRead = 1;
  o.laneWrite = 1;
  o.lsuCommand = 1;
  o.lsuResponse = 1;
  cases::Case c = stack::build(o);
  auto p = stages(c, "edge_capacity", Until::Routes);
  CHECK_EQ(p->stripes[0].size(), size_t(21));
  CHECK_EQ(edgeSlots(*p, p->masterOf(p->instByName(0, "u_lane0")), kWest), Coord(340));
  CHECK_EQ(edgeSlots(*p, p->masterOf(p->instByName(0, "u_lsu")), kEast), Coord(340));

  // Supply rows with both nets give no stripes, and the side keeps every position
  o.periodX = 4;
  o.periodY = 1;
  o.supply = {{0, 0, "VDD"}, {2, 0, "VSS"}};
  cases::Case open = stack::build(o);
  p = stages(open, "edge_capacity_open", Until::Routes);
  CHECK(p->stripes[0].empty());
  CHECK_EQ(edgeSlots(*p, p->masterOf(p->instByName(0, "u_lane0")), kWest), Coord(397));
}

// Full-size arrangement A with the check bits, for run time and capacity
TEST(stack_a_size_plans_in_time) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX"};
  o.tilePitches = 36;
  o.laneRead = 100;
  o.laneWrite = 79;
  o.lsuCommand = 50;
  o.lsuResponse = 26;
  cases::Case c = stack::build(o);
  auto start = std::chrono::steady_clock::now();
  auto p = stages(c, "stack_a_size", Until::Budgets);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  CHECK(seconds < 60);
  CHECK_EQ(p->budgets.size(), size_t(4 * (100 + 79 + 50 + 26)));
}

// Arrangement B sized: five lanes, memory die eight pitches toward the LSU
TEST(stack_b_size_plans_with_straddling_banks) {
  stack::Options o;
  o.lanes = {"R0", "MX", "R0", "MX", "R0"};
  o.tilePitches = 36;
  o.offsetX = -8;
  o.laneRead = 100;
  o.laneWrite = 79;
  o.lsuCommand = 50;
  o.lsuResponse = 26;
  cases::Case c = stack::build(o);
  auto p = stages(c, "stack_b_size", Until::Budgets);
  CHECK_EQ(p->budgets.size(), size_t(5 * (100 + 79 + 50 + 26)));
  const Link& first = linkNamed(*p, "d2d_lsu0_cmd");
  CHECK_EQ(first.route.pathSrc.size(), size_t(1));
  for (const Budget& b : p->budgets) {
    CHECK_EQ(b.dieShare[0] + b.dieShare[1] + 70, b.periodPs);
  }
}
