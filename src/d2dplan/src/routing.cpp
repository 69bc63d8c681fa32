#include "routing.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <sstream>

namespace d2d {

namespace {

constexpr int kMaxCandidates = 8;
constexpr int kMaxRawCandidates = 4000;
constexpr long kMaxSearchNodes = 400000;

std::string portBus(const Planner& p, int inst, const std::string& pin) {
  const Master& m = *p.masters[p.insts[inst].master].master;
  return m.ports[m.portIndex.at(pin)].bus;
}

}  // namespace

int findAbutment(const Planner& planner, int a, int b) {
  for (size_t k = 0; k < planner.abutments.size(); ++k) {
    if (planner.abutments[k].a == a && planner.abutments[k].b == b) return int(k);
  }
  return -1;
}

RouteUse describeRoute(const Planner& p, const Link& link, const Route& route) {
  RouteUse use;
  const int a = link.srcDie, b = 1 - link.srcDie;
  const Signal& first = p.signals[link.signals.front()];
  std::string srcBus = portBus(p, link.srcInst, first.pin[a]);
  std::string sinkBus = portBus(p, link.sinkInst, first.pin[b]);
  // Links of one class that bond in the same copy but go on across the other
  // die by different distances need their own channels, so the distance is
  // part of the class name.
  const int hopsA = int(route.pathSrc.size()) - 1, hopsB = int(route.pathSink.size()) - 1;
  const std::string clsA = link.classOnDie[a] + (hopsB > 0 ? "_x" + std::to_string(hopsB) : "");
  const std::string clsB = link.classOnDie[b] + (hopsA > 0 ? "_x" + std::to_string(hopsA) : "");
  const int width = link.width;

  // Source die, flowing toward the bond
  const std::vector<int>& pa = route.pathSrc;
  int k = int(pa.size()) - 1;
  use.bondInst[a] = pa.back();
  if (k == 0) {
    use.ports.push_back({pa[0], srcBus, "output", -1, false, width});
    use.bondBus[a] = srcBus;
  }
  for (int j = 0; j < k; ++j) {
    int ab = findAbutment(p, pa[j], pa[j + 1]);
    const Abutment& edge = p.abutments[ab];
    std::string exitBus = j == 0 ? srcBus : Planner::channelPort(clsA, edge.sideA, k - j - 1);
    if (j == 0) use.ports.push_back({pa[0], srcBus, "output", edge.sideA, false, width});
    std::string entryBus = Planner::channelPort(clsA, edge.sideB, k - j - 1);
    use.ports.push_back({pa[j + 1], entryBus, "input", edge.sideB, true, width});
    use.faces.push_back({ab, pa[j], exitBus, pa[j + 1], entryBus});
    std::string outBus;
    if (j + 1 == k) {
      outBus = Planner::bondPort(clsA);
      use.ports.push_back({pa[j + 1], outBus, "output", -1, true, width});
      use.bondBus[a] = outBus;
      use.bondEdgeSide[a] = edge.sideB;
    } else {
      int next = findAbutment(p, pa[j + 1], pa[j + 2]);
      outBus = Planner::channelPort(clsA, p.abutments[next].sideA, k - j - 2);
      use.ports.push_back({pa[j + 1], outBus, "output", p.abutments[next].sideA, true, width});
    }
    use.passes.push_back({pa[j + 1], entryBus, outBus, width});
  }

  // Sink die, flowing away from the bond
  const std::vector<int>& pb = route.pathSink;
  int l = int(pb.size()) - 1;
  use.bondInst[b] = pb.front();
  if (l == 0) {
    use.ports.push_back({pb[0], sinkBus, "input", -1, false, width});
    use.bondBus[b] = sinkBus;
  }
  for (int j = 0; j < l; ++j) {
    int ab = findAbutment(p, pb[j], pb[j + 1]);
    const Abutment& edge = p.abutments[ab];
    std::string inBus;
    if (j == 0) {
      inBus = Planner::bondPort(clsB);
      use.ports.push_back({pb[0], inBus, "input", -1, true, width});
      use.bondBus[b] = inBus;
      use.bondEdgeSide[b] = edge.sideA;
    } else {
      int prev = findAbutment(p, pb[j - 1], pb[j]);
      inBus = Planner::channelPort(clsB, p.abutments[prev].sideB, j - 1);
    }
    std::string exitBus = Planner::channelPort(clsB, edge.sideA, j);
    use.ports.push_back({pb[j], exitBus, "output", edge.sideA, true, width});
    use.passes.push_back({pb[j], inBus, exitBus, width});
    std::string entryBus;
    if (j + 1 == l) {
      entryBus = sinkBus;
      use.ports.push_back({pb[j + 1], sinkBus, "input", edge.sideB, false, width});
    } else {
      entryBus = Planner::channelPort(clsB, edge.sideB, j);
      use.ports.push_back({pb[j + 1], entryBus, "input", edge.sideB, true, width});
    }
    use.faces.push_back({ab, pb[j], exitBus, pb[j + 1], entryBus});
  }
  return use;
}

namespace {

size_t clearSites(const Planner& p, int region) {
  size_t count = 0;
  for (const RegionSite& site : p.regions[region].sites) count += site.poor ? 0 : 1;
  return count;
}

struct EdgeShortfall {
  int master = -1;
  int side = -1;
  Coord held = 0;
  Coord needed = 0;
};

struct Resources {
  const Planner& p;
  explicit Resources(const Planner& planner) : p(planner) {}

  std::map<std::pair<int, std::string>, std::pair<int, std::string>> kind;  // side, direction
  std::map<std::pair<int, std::string>, int> users;                         // inst, bus -> link
  std::map<std::pair<int, std::string>, std::string> passTo;                // master, from -> to
  std::map<std::pair<int, int>, std::map<std::string, int>> edgeBuses;      // master, side
  std::map<int, std::map<std::string, int>> bondBuses;                      // region
  std::string why;
  int shortRegion = -1;
  size_t shortBits = 0;
  EdgeShortfall shortEdge;

  const std::string& firstPin(int linkIndex, int inst) const {
    return p.signals[p.links[linkIndex].signals.front()].pin[p.insts[inst].die];
  }

  bool add(int linkIndex, const RouteUse& use, int region) {
    for (const PortUse& port : use.ports) {
      int master = p.insts[port.inst].master;
      // Only added ports belong to one link. An original bus such as the
      // LSU's packed cmd_flit carries several links on separate bits, so its
      // side, direction and width are taken per bit range, and copies of one
      // range share pins. In stack B bank 0's range of cmd_flit bonds in the
      // lsu while the other banks' ranges leave by its east edge.
      const std::string slot = port.added ? port.bus : port.bus + "#" + firstPin(linkIndex, port.inst);
      auto key = std::make_pair(master, slot);
      auto value = std::make_pair(port.side, port.direction);
      auto it = kind.find(key);
      if (it != kind.end() && it->second != value) {
        why = "port " + p.masters[master].name + "." + port.bus + " would need two placements or directions";
        return false;
      }
      kind[key] = value;
      if (port.added) {
        auto u = users.find({port.inst, port.bus});
        if (u != users.end() && u->second != linkIndex) {
          why = "port " + port.bus + " of " + p.insts[port.inst].name + " is taken by link " + p.links[u->second].name;
          return false;
        }
        users[{port.inst, port.bus}] = linkIndex;
      }
      if (port.side >= 0) {
        auto& buses = edgeBuses[{master, port.side}];
        buses[slot] = std::max(buses[slot], port.width);
        Coord total = 0;
        for (auto& [bus, w] : buses) total += w;
        Coord held = edgeSlots(p, master, port.side);
        if (total > held) {
          why = "the " + std::string(sideName(port.side)) + " edge of " + p.masters[master].name + " holds only " +
                std::to_string(held) + " pins";
          shortEdge = {master, port.side, held, total};
          return false;
        }
      }
    }
    for (const PassUse& pass : use.passes) {
      int master = p.insts[pass.inst].master;
      auto it = passTo.find({master, pass.from});
      if (it != passTo.end() && it->second != pass.to) {
        why = "channel " + pass.from + " of " + p.masters[master].name + " would leave by two ports";
        return false;
      }
      passTo[{master, pass.from}] = pass.to;
    }
    auto& buses = bondBuses[region];
    std::string key = use.bondBus[0];
    int width = 0;
    for (const PortUse& port : use.ports) {
      if (port.side < 0 && port.inst == use.bondInst[0]) {
        width = port.width;
        if (!port.added) key += "#" + firstPin(linkIndex, port.inst);
      }
    }
    buses[key] = std::max(buses[key], width);
    size_t total = 0;
    for (auto& [bus, w] : buses) total += size_t(w);
    size_t clear = clearSites(p, region);
    if (total > clear) {
      why = "bond region " + p.regions[region].name + " has " + std::to_string(clear) + " clear sites";
      shortRegion = region;
      shortBits = total - clear;
      return false;
    }
    return true;
  }
};

}  // namespace

void Planner::routeLinks() {
  const Timing& timing = plan.timing;
  int period = std::min(timing.clocks.at(dies[0].spec.name).periodPs, timing.clocks.at(dies[1].spec.name).periodPs);
  const Coord ftWeight = 4 * plan.pitch;

  std::vector<std::vector<int>> neighbours(insts.size());
  for (size_t k = 0; k < abutments.size(); ++k) neighbours[abutments[k].a].push_back(int(k));

  auto busOf = [&](int inst, const std::string& pin) {
    const Master& m = *masters[insts[inst].master].master;
    return m.ports[m.portIndex.at(pin)].bus;
  };

  // Master links that bond directly are checked for one map first, so that
  // this refusal comes before any route failure.
  std::map<std::tuple<int, std::string, int, std::string>, std::pair<Xform, int>> directMap;
  for (const Link& link : links) {
    int c = link.srcDie == 0 ? link.srcInst : link.sinkInst;
    int m = link.srcDie == 0 ? link.sinkInst : link.srcInst;
    const Region* region = nullptr;
    for (const Region& r : regions) {
      for (const auto& pair : r.pairs) {
        if (pair.first == c && pair.second == m) region = &r;
      }
    }
    if (!region) continue;
    for (int s : link.signals) {
      auto key = std::make_tuple(insts[c].master, signals[s].pin[0], insts[m].master, signals[s].pin[1]);
      auto it = directMap.find(key);
      if (it == directMap.end()) {
        directMap[key] = {region->map, s};
        continue;
      }
      if (it->second.first == region->map) continue;
      const Signal& other = signals[it->second.second];
      std::ostringstream msg;
      msg << "link " << link.name << ": pairs " << insts[other.inst[0]].name << "/" << insts[other.inst[1]].name
          << " and " << insts[c].name << "/" << insts[m].name << " map differently, residue ("
          << region->map.tx - it->second.first.tx << ", " << region->map.ty - it->second.first.ty << ") nm";
      throw PlanError(msg.str());
    }
  }

  for (size_t li = 0; li < links.size(); ++li) {
    Link& link = links[li];
    const int a = link.srcDie, b = 1 - a;
    const Signal& first = signals[link.signals.front()];
    link.classOnDie[a] = masters[insts[link.sinkInst].master].name + "_" + busOf(link.sinkInst, first.pin[b]);
    link.classOnDie[b] = masters[insts[link.srcInst].master].name + "_" + busOf(link.srcInst, first.pin[a]);

    // Register centroid per end
    Point regSrc{0, 0}, regSink{0, 0};
    for (int s : link.signals) {
      Point rs = insts[link.srcInst].toDie.apply(registerPoint(insts[link.srcInst].master, signals[s].pin[a]));
      Point rk = insts[link.sinkInst].toDie.apply(registerPoint(insts[link.sinkInst].master, signals[s].pin[b]));
      regSrc.x += rs.x;
      regSrc.y += rs.y;
      regSink.x += rk.x;
      regSink.y += rk.y;
    }
    Coord n = Coord(link.signals.size());
    regSrc = {regSrc.x / n, regSrc.y / n};
    regSink = {regSink.x / n, regSink.y / n};

    // Paths from one instance
    auto paths = [&](int start) {
      std::vector<std::vector<int>> found;
      std::vector<int> path{start};
      std::vector<bool> used(insts.size(), false);
      used[start] = true;
      std::function<void()> walk = [&]() {
        if (int(found.size()) >= kMaxRawCandidates) return;
        found.push_back(path);
        int here = path.back();
        for (int e : neighbours[here]) {
          const Abutment& ab = abutments[e];
          if (used[ab.b] || ab.selfFacing) continue;
          if (path.size() >= 2) {
            int prev = findAbutment(*this, path[path.size() - 2], here);
            if (abutments[prev].sideB == ab.sideA) continue;
          }
          used[ab.b] = true;
          path.push_back(ab.b);
          walk();
          path.pop_back();
          used[ab.b] = false;
        }
      };
      walk();
      return found;
    };

    auto edgePoint = [&](int x, int y) {
      const Abutment& ab = abutments[findAbutment(*this, x, y)];
      return ab.vertical ? Point{ab.at, (ab.lo + ab.hi) / 2} : Point{(ab.lo + ab.hi) / 2, ab.at};
    };

    std::vector<std::vector<int>> fromSource = paths(link.srcInst);
    std::vector<std::vector<int>> toSink = paths(link.sinkInst);
    std::vector<Route> raw;
    for (const auto& pathA : fromSource) {
      int bondA = pathA.back();
      for (const auto& reversed : toSink) {
        int bondB = reversed.back();
        int c = a == 0 ? bondA : bondB;
        int m = a == 0 ? bondB : bondA;
        for (size_t r = 0; r < regions.size(); ++r) {
          for (size_t q = 0; q < regions[r].pairs.size(); ++q) {
            if (regions[r].pairs[q].first != c || regions[r].pairs[q].second != m) continue;
            Route route;
            route.pathSrc = pathA;
            route.pathSink.assign(reversed.rbegin(), reversed.rend());
            route.region = int(r);
            route.pairIndex = int(q);
            Rect overlap = insts[c].asmRect.intersect(insts[m].asmRect);
            Point bondAsm = overlap.centre();
            // Source die length
            Point here = regSrc;
            Coord lenA = 0;
            for (size_t j = 0; j + 1 < pathA.size(); ++j) {
              Point e = edgePoint(pathA[j], pathA[j + 1]);
              lenA += manhattan(here, e);
              here = e;
            }
            lenA += manhattan(here, dies[a].toAsm.inverse().apply(bondAsm));
            Coord lenB = 0;
            here = dies[b].toAsm.inverse().apply(bondAsm);
            for (size_t j = 0; j + 1 < route.pathSink.size(); ++j) {
              Point e = edgePoint(route.pathSink[j], route.pathSink[j + 1]);
              lenB += manhattan(here, e);
              here = e;
            }
            lenB += manhattan(here, regSink);
            route.length[a] = lenA;
            route.length[b] = lenB;
            route.feedthroughs = int(pathA.size() + route.pathSink.size()) - 2;
            // The delay counts every pass-through, as the budget estimate does,
            // the one from the bond pin to the partition edge included.
            route.delayPs = timing.registerDelayPs * 2 + timing.bondDelayPs + skewPs(pathA.front(), route.pathSink.back()) +
                            int(std::lround(timing.wireDelayPsPerUm * double(lenA + lenB) / 1000.0)) +
                            timing.feedthroughDelayPs * route.feedthroughs;
            // The cost term counts only the partitions crossed edge to edge.
            int crossed = int(std::max<size_t>(pathA.size(), 2) - 2 + std::max<size_t>(route.pathSink.size(), 2) - 2);
            Coord cost = lenA + lenB;
            for (size_t j = 1; j < pathA.size(); ++j) {
              cost += ftWeight * Coord(masters[insts[pathA[j]].master].instances.size());
            }
            for (size_t j = 0; j + 1 < route.pathSink.size(); ++j) {
              cost += ftWeight * Coord(masters[insts[route.pathSink[j]].master].instances.size());
            }
            if (timing.wireDelayPsPerUm > 0) {
              cost += Coord(double(timing.feedthroughDelayPs * crossed) * 1000.0 / timing.wireDelayPsPerUm);
            }
            route.cost = cost;
            raw.push_back(route);
          }
        }
      }
    }
    const std::string noRoute =
        "link " + link.name + ": no route from " + insts[link.srcInst].name + " to " + insts[link.sinkInst].name;
    if (raw.empty()) throw PlanError(noRoute);
    std::vector<Route> fit;
    const Route* fastest = nullptr;
    for (const Route& route : raw) {
      bool hasSites = clearSites(*this, route.region) > 0;
      if (hasSites && (!fastest || route.delayPs < fastest->delayPs)) fastest = &route;
      if (route.delayPs <= period && hasSites) fit.push_back(route);
    }
    if (fit.empty() && fastest) {
      throw PlanError(noRoute + " fits the transfer period, the fastest needs " + std::to_string(fastest->delayPs) +
                      " of " + std::to_string(period) + " ps");
    }
    if (fit.empty()) throw PlanError(noRoute);
    std::sort(fit.begin(), fit.end(), [](const Route& x, const Route& y) {
      if (x.cost != y.cost) return x.cost < y.cost;
      if (x.pathSrc != y.pathSrc) return x.pathSrc < y.pathSrc;
      return x.pathSink < y.pathSink;
    });
    // Budget reason
    const Route* cheapest = &raw.front();
    for (const Route& route : raw) {
      if (route.cost < cheapest->cost) cheapest = &route;
    }
    if (cheapest->delayPs > period) link.reasonCode = "budget";
    if (int(fit.size()) > kMaxCandidates) fit.resize(kMaxCandidates);
    link.candidates = fit;
  }

  // Kept routes
  std::vector<int> forced(links.size(), -1);
  std::vector<std::string> moved;
  if (hasPrevious && !options_.fullReplan) {
    for (size_t li = 0; li < links.size(); ++li) {
      Link& link = links[li];
      auto it = previous.links.find(link.name);
      if (it == previous.links.end()) continue;
      std::vector<int> src, sink;
      bool onSink = false, valid = true;
      for (const PreviousHop& hop : it->second.route) {
        int die = hop.die == dies[0].spec.name ? 0 : (hop.die == dies[1].spec.name ? 1 : -1);
        int inst = die < 0 ? -1 : instByName(die, hop.instance);
        if (inst < 0) {
          valid = false;
          break;
        }
        if (die != link.srcDie) onSink = true;
        (onSink ? sink : src).push_back(inst);
      }
      if (valid && (src.empty() || sink.empty() || src.front() != link.srcInst || sink.back() != link.sinkInst)) {
        continue;  // source or sink changed: a new link under an old name
      }
      for (size_t c = 0; c < link.candidates.size() && valid; ++c) {
        if (link.candidates[c].pathSrc == src && link.candidates[c].pathSink == sink) forced[li] = int(c);
      }
      if (forced[li] < 0) {
        moved.push_back(signals[link.signals.front()].name + ": the route of link " + link.name + " is gone");
      } else {
        link.kept = true;
      }
    }
  }
  if (!moved.empty()) {
    throw PlanError("replay: " + std::to_string(moved.size()) + " kept decisions would move, first " + moved.front() +
                    "; use --full-replan");
  }

  // Exact search with rip-up
  std::vector<int> order(links.size());
  for (size_t k = 0; k < order.size(); ++k) order[k] = int(k);
  auto choices = [&](int li) { return forced[li] >= 0 ? size_t(1) : links[li].candidates.size(); };
  std::sort(order.begin(), order.end(), [&](int x, int y) {
    if (choices(x) != choices(y)) return choices(x) < choices(y);
    if (links[x].width != links[y].width) return links[x].width > links[y].width;
    return links[x].name < links[y].name;
  });
  std::vector<std::vector<RouteUse>> uses(links.size());
  for (size_t k = 0; k < links.size(); ++k) {
    for (const Route& route : links[k].candidates) uses[k].push_back(describeRoute(*this, links[k], route));
  }
  std::vector<Coord> suffixMin(order.size() + 1, 0);
  for (int k = int(order.size()) - 1; k >= 0; --k) {
    int li = order[k];
    suffixMin[k] = suffixMin[k + 1] + links[li].candidates[forced[li] >= 0 ? forced[li] : 0].cost;
  }

  std::vector<int> choice(links.size(), -1), bestChoice;
  Coord best = std::numeric_limits<Coord>::max();
  size_t deepest = 0;
  std::string deepestWhy;
  int deepestRegion = -1;
  size_t deepestBits = 0;
  EdgeShortfall deepestEdge;
  searchNodes = 0;
  searchExhaustive = true;
  std::function<void(size_t, Coord)> search = [&](size_t depth, Coord cost) {
    if (++searchNodes > kMaxSearchNodes) {
      searchExhaustive = false;
      return;
    }
    if (depth == order.size()) {
      if (cost < best) {
        best = cost;
        bestChoice = choice;
      }
      return;
    }
    if (cost + suffixMin[depth] >= best) return;
    int li = order[depth];
    for (size_t c = 0; c < links[li].candidates.size(); ++c) {
      if (forced[li] >= 0 && int(c) != forced[li]) continue;
      Resources state(*this);
      bool ok = true;
      for (size_t d = 0; d < depth && ok; ++d) {
        int lj = order[d];
        ok = state.add(lj, uses[lj][choice[lj]], links[lj].candidates[choice[lj]].region);
      }
      if (ok) ok = state.add(li, uses[li][c], links[li].candidates[c].region);
      if (!ok) {
        if (depth >= deepest) {
          deepest = depth;
          deepestWhy = state.why;
          deepestRegion = state.shortRegion;
          deepestBits = state.shortBits;
          deepestEdge = state.shortEdge;
        }
        continue;
      }
      choice[li] = int(c);
      search(depth + 1, cost + links[li].candidates[c].cost);
      choice[li] = -1;
      if (!searchExhaustive && !bestChoice.empty()) return;
    }
  };
  search(0, 0);
  if (bestChoice.empty()) {
    const Link& stuck = links[order[deepest]];
    if (deepestRegion >= 0) {
      const Region& region = regions[deepestRegion];
      std::ostringstream msg;
      msg << "link " << stuck.name << ": " << std::min<size_t>(std::max<size_t>(deepestBits, 1), stuck.signals.size())
          << " of " << stuck.signals.size() << " bits find no site in region " << masters[region.masterC].name << "/"
          << masters[region.masterM].name;
      throw PlanError(msg.str());
    }
    if (deepestEdge.master >= 0) {
      std::ostringstream msg;
      msg << "link " << stuck.name << ": the " << sideName(deepestEdge.side) << " edge of master "
          << masters[deepestEdge.master].name << " holds " << deepestEdge.held << " edge pins, "
          << deepestEdge.needed << " needed";
      throw PlanError(msg.str());
    }
    throw PlanError("link " + stuck.name + ": no route from " + insts[stuck.srcInst].name + " to " +
                    insts[stuck.sinkInst].name);
  }
  for (size_t k = 0; k < links.size(); ++k) {
    Link& link = links[k];
    link.route = link.candidates[bestChoice[k]];
    if (link.route.feedthroughs == 0) continue;
    // Reason for a fed-through route
    const Route& cheapest = link.candidates.front();
    if (!link.reasonCode.empty()) {
      link.reasonDetail = "cheaper routes do not fit the transfer period; route crosses " +
                          std::to_string(link.route.feedthroughs) + " partitions";
    } else {
      link.reasonCode = "capacity";
      std::ostringstream detail;
      if (bestChoice[k] != 0) {
        detail << "the route bonding over " << insts[cheapest.pathSrc.back()].name << " lacks capacity; ";
      } else {
        detail << insts[link.srcInst].name << " and " << insts[link.sinkInst].name
               << " share no bond region with clear sites; ";
      }
      detail << "the link crosses " << link.route.feedthroughs << (link.route.feedthroughs > 1 ? " partitions" : " partition")
             << " and bonds over " << insts[link.route.pathSrc.back()].name << "/"
             << insts[link.route.pathSink.front()].name;
      link.reasonDetail = detail.str();
    }
  }
}

}  // namespace d2d
