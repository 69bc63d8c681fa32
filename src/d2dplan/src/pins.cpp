#include <algorithm>
#include <cmath>
#include <deque>
#include <set>
#include <sstream>

#include "routing.h"

namespace d2d {

namespace {

struct EdgeNode {
  int master = 0;
  std::string port;
  int side = 0;
  bool added = false;
  bool placed = false;
  Coord pos = 0;
  int depth = 0;
  int signal = -1;
  int inst = -1;
};

struct EdgeLink {
  int other = 0;
  int instHere = 0;
  int instOther = 0;
};

// The die top bridges facing edge pins with minimum-width M8 wires (ASAP7
// M8 is 40 nm wide at 40 nm spacing) and draws its supply stripes 320 nm wide.
constexpr Coord kStripeWidth = 320;
constexpr Coord kBridgeWidth = 40;
constexpr Coord kBridgeSpacing = 40;

// Pin geometry near one master side.
struct EdgeGeometry {
  const Planner& p;
  explicit EdgeGeometry(const Planner& planner) : p(planner) {}

  const PinLayer& layer(int master) const { return p.dies[p.masters[master].die].fp.pinLayer; }
  Coord pinLength(int master) const { return 6 * layer(master).width; }
  // Six pitches along the edge leave 192 nm between pin ends on one track.
  // At four pitches the 64 nm gap was bridged by the router's via enclosure
  // at the pin end (M7 shorts and EOL keep-out in the lane_ft of stack_ci).
  Coord step(int master) const { return 6 * layer(master).pitch; }
  Coord halfStep(int master) const { return step(master) / 2; }
  Coord margin(int master) const { return 4 * layer(master).pitch; }
  bool alongTracks(int master, int side) const {
    return layer(master).vertical() ? (side == kSouth || side == kNorth) : (side == kWest || side == kEast);
  }
  Coord edgeLength(int master, int side) const {
    const Point& size = p.masters[master].master->size;
    return (side == kWest || side == kEast) ? size.y : size.x;
  }
  // Usable tracks nearest each edge. A track closer than half a pitch to
  // the edge is skipped, because the via down to the pin would stick out of
  // the block and the detailed router finds no access (DRT-0255).
  Coord firstTrack(int master) const {
    const PinLayer& l = layer(master);
    Coord phase = p.masters[master].trackPhase;
    Coord t = phase;
    while (t - l.pitch / 2 < 0) t += l.pitch;
    return t;
  }
  Coord lastTrack(int master, Coord extent) const {
    const PinLayer& l = layer(master);
    Coord t = p.masters[master].trackPhase + ((extent - p.masters[master].trackPhase) / l.pitch) * l.pitch;
    while (t + l.pitch / 2 > extent) t -= l.pitch;
    return t;
  }

  Rect rect(int master, int side, Coord pos, int depth) const {
    const PinLayer& l = layer(master);
    const Point& size = p.masters[master].master->size;
    Coord w2 = l.width / 2, len = pinLength(master);
    bool vertical = l.vertical();
    if (!alongTracks(master, side)) {
      // The pin runs along the edge on a track parallel to it.
      if (vertical) {
        Coord x = side == kWest ? firstTrack(master) + depth * l.pitch : lastTrack(master, size.x) - depth * l.pitch;
        return {x - w2, pos - len / 2, x + w2, pos + len / 2};
      }
      Coord y = side == kSouth ? firstTrack(master) + depth * l.pitch : lastTrack(master, size.y) - depth * l.pitch;
      return {pos - len / 2, y - w2, pos + len / 2, y + w2};
    }
    if (vertical) {
      return side == kSouth ? Rect{pos - w2, 0, pos + w2, len} : Rect{pos - w2, size.y - len, pos + w2, size.y};
    }
    return side == kWest ? Rect{0, pos - w2, len, pos + w2} : Rect{size.x - len, pos - w2, size.x, pos + w2};
  }

  int depths(int master, int side) const { return alongTracks(master, side) ? 1 : 2; }
  Coord spacing(int master, int side) const {
    return alongTracks(master, side) ? 2 * layer(master).pitch : step(master);
  }

  // Positions on a side that runs parallel to the tracks lie half a step
  // apart, counted from the middle of the side so that a mirrored copy sees
  // the same ones. Even positions take the outer track and odd ones the
  // inner, so the bridge to an inner pin passes between two outer pins.
  std::vector<std::pair<Coord, int>> positions(int master, int side) const {
    std::vector<std::pair<Coord, int>> found;
    Coord len = edgeLength(master, side), edge = margin(master);
    if (alongTracks(master, side)) {
      Coord pitch = layer(master).pitch, phase = p.masters[master].trackPhase;
      for (Coord pos = phase + floorDiv(edge - phase + pitch - 1, pitch) * pitch; pos <= len - edge; pos += pitch) {
        found.push_back({pos, 0});
      }
      return found;
    }
    Coord middle = len / 2, half = halfStep(master);
    for (Coord k = -floorDiv(middle - edge, half); middle + k * half <= len - edge; ++k) {
      found.push_back({middle + k * half, int(floorMod(k, 2))});
    }
    return found;
  }
  bool valid(int master, int side, Coord pos, int depth) const {
    Coord len = edgeLength(master, side), edge = margin(master);
    if (pos < edge || pos > len - edge || depth < 0 || depth >= depths(master, side)) return false;
    if (alongTracks(master, side)) {
      return floorMod(pos - p.masters[master].trackPhase, layer(master).pitch) == 0;
    }
    Coord offset = pos - len / 2, half = halfStep(master);
    return floorMod(offset, half) == 0 && floorMod(floorDiv(offset, half), 2) == depth;
  }
  // Pins on one track keep a full step, pins on the other track half a step.
  bool apart(int master, int side, Coord pos, int depth, Coord other, int otherDepth) const {
    Coord gap = depth == otherDepth ? spacing(master, side) : halfStep(master);
    return std::llabs(other - pos) >= gap;
  }
  // The pin, widened by the M8 spacing and half a bridge, stays out of every
  // supply stripe in each copy where it is bridged.
  bool clearOfStripes(int master, int side, Coord pos, int depth, const std::vector<int>& copies) const {
    const Coord keep = kBridgeSpacing + kBridgeWidth / 2;
    Rect pin = rect(master, side, pos, depth);
    for (int inst : copies) {
      Rect placed = p.insts[inst].toDie.apply(pin);
      for (const Stripe& stripe : p.stripes[p.insts[inst].die]) {
        if (placed.ylo - keep < stripe.hi && placed.yhi + keep > stripe.lo) return false;
      }
    }
    return true;
  }
};

// Die coordinate along an edge of a master side in one instance, and back.
Coord toDieAlong(const InstData& inst, int side, Coord pos) {
  return (side == kWest || side == kEast) ? inst.toDie.sy * pos + inst.toDie.ty : inst.toDie.sx * pos + inst.toDie.tx;
}
Coord fromDieAlong(const InstData& inst, int side, Coord t) {
  return (side == kWest || side == kEast) ? inst.toDie.sy * (t - inst.toDie.ty) : inst.toDie.sx * (t - inst.toDie.tx);
}

}  // namespace

// The die top draws an M8 stripe in every gap between bump rows whose
// neighbouring supply pads on that die carry one net only, across the whole
// die. Stripes are found here from the supply bumps of each bump map, the
// same way.
void Planner::buildEdgeSlots() {
  std::vector<SupplyBump> supply = supplyBumps();
  for (int d = 0; d < 2; ++d) {
    std::map<Coord, std::set<std::string>> gaps;  // die y, nets of the pads beside it
    Xform fromAsm = dies[d].toAsm.inverse();
    for (const SupplyBump& bump : supply) {
      Coord y = fromAsm.apply(bump.assembly).y;
      gaps[y - plan.pitch / 2].insert(bump.net);
      gaps[y + plan.pitch / 2].insert(bump.net);
    }
    stripes[d].clear();
    for (const auto& [y, nets] : gaps) {
      if (nets.size() != 1) continue;
      stripes[d].push_back({std::max<Coord>(0, y - kStripeWidth / 2),
                            std::min(dies[d].fp.size.y, y + kStripeWidth / 2), *nets.begin()});
    }
  }

  // Edge pin positions each master side offers in every copy with a neighbour there
  EdgeGeometry geometry(*this);
  edgeCapacity.clear();
  for (size_t master = 0; master < masters.size(); ++master) {
    for (int side : {kWest, kEast, kSouth, kNorth}) {
      std::vector<int> copies;
      for (const Abutment& ab : abutments) {
        if (insts[ab.a].master == int(master) && ab.sideA == side &&
            std::find(copies.begin(), copies.end(), ab.a) == copies.end()) {
          copies.push_back(ab.a);
        }
      }
      Coord count = 0;
      if (geometry.alongTracks(int(master), side)) {
        // One pin every two pitches, and the stripes either cover the pin row or not
        std::vector<std::pair<Coord, int>> all = geometry.positions(int(master), side);
        if (!all.empty() && geometry.clearOfStripes(int(master), side, all.front().first, 0, copies)) {
          Coord len = geometry.edgeLength(int(master), side);
          count = std::max<Coord>(0, (len - 2 * geometry.margin(int(master))) / geometry.spacing(int(master), side));
        }
      } else {
        for (const auto& [pos, depth] : geometry.positions(int(master), side)) {
          count += geometry.clearOfStripes(int(master), side, pos, depth, copies) ? 1 : 0;
        }
      }
      edgeCapacity[{int(master), side}] = count;
    }
  }
}

Coord edgeSlots(const Planner& planner, int master, int side) {
  auto it = planner.edgeCapacity.find({master, side});
  if (it == planner.edgeCapacity.end()) {
    throw PlanError("internal: no edge capacity for master " + planner.masters[master].name);
  }
  return it->second;
}

void Planner::placePins() {
  // Bond pins
  const Coord length = pinLength();
  auto bondRect = [&](int master, Point u) {
    const PinLayer& l = dies[masters[master].die].fp.pinLayer;
    const MasterData& md = masters[master];
    Coord along = l.vertical() ? u.x : u.y;
    Coord k = (along - md.trackPhase + l.pitch / 2);
    Coord track = md.trackPhase + floorDiv(k, l.pitch) * l.pitch;
    if (std::llabs(track - along) + l.width / 2 > plan.pad / 2) {
      throw PlanError("master " + md.name + ": no " + l.name + " track lies inside the pad at (" +
                      std::to_string(u.x) + ", " + std::to_string(u.y) + ")");
    }
    if (l.vertical()) return Rect{track - l.width / 2, u.y - length / 2, track + l.width / 2, u.y + length / 2};
    return Rect{u.x - length / 2, track - l.width / 2, u.x + length / 2, track + l.width / 2};
  };
  for (const Unit& unit : units) {
    Point root = masters[unit.rootMaster].sites[unit.site].u;
    for (const UnitKey& key : unit.keys) {
      pins.push_back({key.master, key.port, bondRect(key.master, key.fromRoot.apply(root)), "bond", -1});
    }
  }

  // Edge pins of facing pairs
  std::vector<EdgeNode> nodes;
  std::map<std::pair<int, std::string>, int> nodeIndex;
  std::vector<std::vector<EdgeLink>> graph;
  auto nodeOf = [&](int inst, const std::string& port, int side, bool added, int signal) {
    int master = insts[inst].master;
    auto it = nodeIndex.find({master, port});
    if (it != nodeIndex.end()) {
      if (nodes[it->second].side != side) {
        throw PlanError("master " + masters[master].name + ": port " + port + " would need pins on two sides");
      }
      return it->second;
    }
    EdgeNode node;
    node.master = master;
    node.port = port;
    node.side = side;
    node.added = added;
    node.signal = signal;
    node.inst = inst;
    nodeIndex[{master, port}] = int(nodes.size());
    nodes.push_back(node);
    graph.emplace_back();
    return int(nodes.size()) - 1;
  };
  for (const Link& link : links) {
    RouteUse use = describeRoute(*this, link, link.route);
    for (const FacePair& face : use.faces) {
      const Abutment& ab = abutments[face.abutment];
      int mx = insts[face.instX].master, my = insts[face.instY].master;
      bool addedX = portDefs[mx][face.busX].added, addedY = portDefs[my][face.busY].added;
      for (int s : link.signals) {
        const Signal& signal = signals[s];
        int bit = std::max(signal.bit, 0);
        int dieX = insts[face.instX].die;
        std::string portX = addedX ? bitName(face.busX, bit) : signal.pin[dieX];
        std::string portY = addedY ? bitName(face.busY, bit) : signal.pin[dieX];
        int x = nodeOf(face.instX, portX, ab.sideA, addedX, s);
        int y = nodeOf(face.instY, portY, ab.sideB, addedY, s);
        graph[x].push_back({y, face.instX, face.instY});
        graph[y].push_back({x, face.instY, face.instX});
      }
    }
  }

  // Copies in which each pin meets a partner, so the die top bridges it there
  std::vector<std::vector<int>> bridged(nodes.size());
  for (size_t n = 0; n < nodes.size(); ++n) {
    for (const EdgeLink& e : graph[n]) {
      if (std::find(bridged[n].begin(), bridged[n].end(), e.instHere) == bridged[n].end()) {
        bridged[n].push_back(e.instHere);
      }
    }
  }

  // A channel input that some copy leaves open gets a tie-low output two
  // tracks further in, which the die top joins to it in those copies. The
  // join runs on M8 at the pin's height, so an edge pin must clear the supply
  // stripes in every copy, not only where it is bridged.
  std::map<int, std::set<int>> copiesOf;
  for (size_t k = 0; k < insts.size(); ++k) copiesOf[insts[k].master].insert(int(k));
  std::map<std::pair<int, std::string>, std::set<int>> usedIn;
  for (const Link& link : links) {
    RouteUse use = describeRoute(*this, link, link.route);
    for (const PortUse& port : use.ports) {
      if (!port.added || port.direction != "input") continue;
      for (int s : link.signals) {
        usedIn[{insts[port.inst].master, bitName(port.bus, std::max(signals[s].bit, 0))}].insert(port.inst);
      }
    }
  }
  for (auto& [key, copies] : usedIn) {
    if (copies.size() < copiesOf[key.first].size()) tiedPorts[key.first].insert(key.second);
  }
  for (size_t n = 0; n < nodes.size(); ++n) {
    if (!tiedPorts[nodes[n].master].count(nodes[n].port)) continue;
    const std::set<int>& all = copiesOf[nodes[n].master];
    bridged[n].assign(all.begin(), all.end());
  }
  for (auto& [master, ports] : tiedPorts) {
    std::map<std::string, int> bits;
    for (const std::string& port : ports) bits[splitBit(port).first] += 1;
    for (auto& [bus, count] : bits) {
      const PortDef def = portDefs[master][bus];
      if (count != def.width) {
        throw PlanError("master " + masters[master].name + ": " + std::to_string(count) + " of the " +
                        std::to_string(def.width) + " bits of " + bus +
                        " are left open in some copy, and a tie bus must cover every bit");
      }
      std::string tieBus = splitBit(tiePort(bitName(bus, 0))).first;
      portDefs[master][tieBus] = {tieBus, def.width, "output", true};
    }
  }

  EdgeGeometry geometry(*this);
  std::map<std::pair<int, int>, std::vector<std::pair<Coord, int>>> occupied;  // master, side
  auto fits = [&](int n, int depth, Coord pos) {
    const EdgeNode& node = nodes[n];
    if (!geometry.valid(node.master, node.side, pos, depth)) return false;
    for (const auto& [other, otherDepth] : occupied[{node.master, node.side}]) {
      if (!geometry.apart(node.master, node.side, pos, depth, other, otherDepth)) return false;
    }
    return geometry.clearOfStripes(node.master, node.side, pos, depth, bridged[n]);
  };
  std::map<std::pair<std::string, std::string>, Rect> previousEdge;
  if (hasPrevious && !options_.fullReplan) {
    for (const PreviousPin& pin : previous.pins) {
      if (pin.kind != "bond") previousEdge[{pin.master, pin.port}] = pin.rect;
    }
  }

  // Bump of each signal
  std::map<int, Point> bumpAsm;
  for (const Unit& unit : units) {
    for (int s : unit.signals) bumpAsm[s] = bumpPoint(s);
  }

  for (size_t start = 0; start < nodes.size(); ++start) {
    if (nodes[start].placed) continue;
    EdgeNode& root = nodes[start];
    const InstData& rootInst = insts[root.inst];
    Point bump = dies[rootInst.die].toAsm.inverse().apply(bumpAsm[root.signal]);
    Coord desiredDie = (root.side == kWest || root.side == kEast) ? bump.y : bump.x;
    Coord desired = fromDieAlong(rootInst, root.side, desiredDie);

    // A kept pin is tried first and is dropped like any other candidate when
    // it breaks a rule.
    std::vector<std::pair<Coord, int>> candidates;  // pos, depth
    auto prev = previousEdge.find({masters[root.master].name, root.port});
    if (prev != previousEdge.end()) {
      for (int depth = 0; depth < geometry.depths(root.master, root.side); ++depth) {
        for (Coord pos : {prev->second.centre().x, prev->second.centre().y}) {
          if (geometry.rect(root.master, root.side, pos, depth) == prev->second) candidates.push_back({pos, depth});
        }
      }
    }
    std::vector<std::pair<Coord, int>> ranked = geometry.positions(root.master, root.side);
    std::stable_sort(ranked.begin(), ranked.end(), [&](const auto& x, const auto& y) {
      return std::llabs(x.first - desired) < std::llabs(y.first - desired);
    });
    candidates.insert(candidates.end(), ranked.begin(), ranked.end());

    bool done = false;
    for (const auto& [pos, depth] : candidates) {
      std::map<int, Coord> trial{{int(start), pos}};
      std::deque<int> work{int(start)};
      bool ok = fits(int(start), depth, pos);
      while (ok && !work.empty()) {
        int n = work.front();
        work.pop_front();
        for (const EdgeLink& e : graph[n]) {
          Coord t = toDieAlong(insts[e.instHere], nodes[n].side, trial[n]);
          Coord there = fromDieAlong(insts[e.instOther], nodes[e.other].side, t);
          auto it = trial.find(e.other);
          if (it != trial.end()) {
            if (it->second != there) ok = false;
            continue;
          }
          if (!fits(e.other, depth, there)) {
            ok = false;
            break;
          }
          trial[e.other] = there;
          work.push_back(e.other);
        }
      }
      // Two nodes of one master side must not collide with each other either.
      if (ok) {
        std::map<std::pair<int, int>, std::vector<Coord>> local;
        for (auto& [n, p] : trial) {
          auto key = std::make_pair(nodes[n].master, nodes[n].side);
          for (Coord q : local[key]) {
            if (!geometry.apart(key.first, key.second, p, depth, q, depth)) ok = false;
          }
          local[key].push_back(p);
        }
      }
      if (!ok) continue;
      for (auto& [n, p] : trial) {
        nodes[n].placed = true;
        nodes[n].pos = p;
        nodes[n].depth = depth;
        occupied[{nodes[n].master, nodes[n].side}].push_back({p, depth});
      }
      done = true;
      break;
    }
    if (!done) {
      std::ostringstream msg;
      msg << "master " << masters[root.master].name << ": no free " << sideName(root.side)
          << " edge position lets port " << root.port << " face its neighbours in every instance, "
          << occupied[{root.master, root.side}].size() << " of " << edgeSlots(*this, root.master, root.side)
          << " positions taken";
      throw PlanError(msg.str());
    }
  }
  for (const EdgeNode& node : nodes) {
    Rect rect = geometry.rect(node.master, node.side, node.pos, node.depth);
    auto prev = previousEdge.find({masters[node.master].name, node.port});
    if (prev != previousEdge.end() && !(prev->second == rect)) {
      changes.push_back("moved edge pin " + masters[node.master].name + "/" + node.port + " from (" +
                        micron(prev->second.centre().x) + ", " + micron(prev->second.centre().y) + ") to (" +
                        micron(rect.centre().x) + ", " + micron(rect.centre().y) + ") um");
    }
  }
  for (const EdgeNode& node : nodes) {
    pins.push_back({node.master, node.port, geometry.rect(node.master, node.side, node.pos, node.depth),
                    node.added ? "feedthrough" : "edge", node.side});
    if (tiedPorts[node.master].count(node.port)) {
      pins.push_back({node.master, tiePort(node.port),
                      geometry.rect(node.master, node.side, node.pos, node.depth + 2), "tie", node.side});
    }
  }

  // Tie pins of bond-side inputs, two tracks east or north of the bond pin
  size_t placedPins = pins.size();
  for (size_t k = 0; k < placedPins; ++k) {
    if (pins[k].kind != "bond" || !tiedPorts[pins[k].master].count(pins[k].port)) continue;
    const PinLayer& l = dies[masters[pins[k].master].die].fp.pinLayer;
    Rect rect = pins[k].rect;
    Coord shift = 2 * l.pitch;
    if (l.vertical()) {
      rect.xlo += shift;
      rect.xhi += shift;
    } else {
      rect.ylo += shift;
      rect.yhi += shift;
    }
    pins.push_back({pins[k].master, tiePort(pins[k].port), rect, "tie", -1});
  }
  for (auto& [master, ports] : tiedPorts) {
    for (const std::string& port : ports) {
      bool found = false;
      for (const Pin& pin : pins) found |= pin.master == master && pin.port == tiePort(port);
      if (!found) throw PlanError("internal: tied input " + port + " of master " + masters[master].name + " has no pin");
    }
  }

  // Pin overlap check
  std::map<int, std::vector<const Pin*>> byMaster;
  for (const Pin& pin : pins) byMaster[pin.master].push_back(&pin);
  for (auto& [master, list] : byMaster) {
    std::sort(list.begin(), list.end(), [](const Pin* x, const Pin* y) { return x->rect.xlo < y->rect.xlo; });
    for (size_t a = 0; a < list.size(); ++a) {
      if (!Rect{0, 0, masters[master].master->size.x, masters[master].master->size.y}.contains(list[a]->rect)) {
        throw PlanError("internal: pin " + list[a]->port + " of master " + masters[master].name +
                        " lies outside the master");
      }
      for (size_t b = a + 1; b < list.size() && list[b]->rect.xlo < list[a]->rect.xhi; ++b) {
        if (list[a]->rect.overlaps(list[b]->rect)) {
          throw PlanError("internal: pins " + list[a]->port + " and " + list[b]->port + " of master " +
                          masters[master].name + " overlap");
        }
      }
    }
  }
  std::sort(pins.begin(), pins.end(), [&](const Pin& x, const Pin& y) {
    if (x.master != y.master) return masters[x.master].name < masters[y.master].name;
    return x.port < y.port;
  });
}

}  // namespace d2d
