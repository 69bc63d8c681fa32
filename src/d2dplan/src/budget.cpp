#include <algorithm>
#include <cmath>
#include <sstream>
#include <tuple>

#include "routing.h"

namespace d2d {

namespace {

struct Stage {
  int inst = 0;
  std::string from;  // empty for a register
  std::string to;    // empty for a register
  Coord length = 0;
  double estimate = 0;
  double dataPath = 0;  // the part of the estimate that lies on the data path
  bool holdsRegister = false;
};

struct Transfer {
  Budget budget;
  std::vector<Stage> stages[2];
  double estimate[2] = {0, 0};
  double dataPath[2] = {0, 0};
  int period = 0;
  int launchDie = 0;
  std::vector<int> setup[2];
  std::vector<int> hold[2];
};

// Setup share of every stage of one die, in path order, by estimate, the
// last stage taking what is left.
std::vector<int> splitSetup(const Transfer& t, int d) {
  std::vector<int> shares;
  int left = t.budget.dieShare[d];
  for (size_t k = 0; k < t.stages[d].size(); ++k) {
    const Stage& stage = t.stages[d][k];
    bool lastStage = k + 1 == t.stages[d].size();
    int share = lastStage ? left : int(std::floor(double(t.budget.dieShare[d]) * stage.estimate / t.estimate[d]));
    left -= share;
    shares.push_back(share);
  }
  return shares;
}

// Hold share of every stage of one die, in proportion to the stages' bounds,
// the last stage taking what is left. A stage that rounding would take over
// its bound takes the bound, and the rest is split again over the other
// stages. The die's hold share must not exceed the sum of the bounds.
//
// The bound is what a stage's setup window can pay for in hold buffers, so a
// pass-through with a narrow window takes little of the hold need and a
// register port with setup to spare takes most of it. Split by data path, a
// long pass-through of stack B's lane 0 took most of bank 0's response hold
// inside a window too narrow for its buffers and missed hold at sign-off.
std::vector<int> splitHold(const Transfer& t, int d, const std::vector<int>& bound) {
  const std::vector<Stage>& stages = t.stages[d];
  std::vector<int> shares(stages.size(), 0);
  std::vector<bool> held(stages.size(), false);
  int total = t.budget.holdMin[d];
  for (;;) {
    double weight = 0;
    size_t last = stages.size();
    for (size_t k = 0; k < stages.size(); ++k) {
      if (held[k]) continue;
      weight += bound[k];
      last = k;
    }
    int left = total;
    for (size_t k = 0; k < stages.size(); ++k) {
      if (held[k]) continue;
      shares[k] = k == last || weight <= 0 ? left : int(std::floor(double(total) * bound[k] / weight));
      left -= shares[k];
    }
    bool over = false;
    for (size_t k = 0; k < stages.size(); ++k) {
      if (held[k] || shares[k] <= bound[k]) continue;
      shares[k] = bound[k];
      held[k] = true;
      total -= bound[k];
      over = true;
    }
    if (!over) return shares;
  }
}

}  // namespace

void Planner::computeBudgets() {
  const Timing& timing = plan.timing;
  std::vector<Transfer> transfers;
  std::map<std::pair<int, std::string>, Point> pinCentre;
  for (const Pin& pin : pins) pinCentre[{pin.master, pin.port}] = pin.rect.centre();
  auto centreOf = [&](int inst, const std::string& port) {
    int master = insts[inst].master;
    auto it = pinCentre.find({master, port});
    if (it == pinCentre.end()) throw PlanError("internal: no pin for " + masters[master].name + "." + port);
    return it->second;
  };
  auto wire = [&](Coord nm) { return timing.wireDelayPsPerUm * double(nm) / 1000.0; };
  for (const Link& link : links) {
    const int a = link.srcDie, b = 1 - a;
    int period = std::min(timing.clocks.at(dies[a].spec.name).periodPs, timing.clocks.at(dies[b].spec.name).periodPs);
    RouteUse use = describeRoute(*this, link, link.route);
    for (int s : link.signals) {
      const Signal& signal = signals[s];
      int bit = std::max(signal.bit, 0);
      auto portBit = [&](int inst, const std::string& bus) {
        return portDefs[insts[inst].master][bus].added ? bitName(bus, bit) : signal.pin[insts[inst].die];
      };
      // Stages in path order
      std::vector<Stage> stages[2];
      const std::vector<int>& pa = link.route.pathSrc;
      const std::vector<int>& pb = link.route.pathSink;
      {
        std::string out = pa.size() == 1 ? use.bondBus[a] : use.faces[0].busX;
        Stage first{pa[0], "", portBit(pa[0], out), 0, 0};
        first.length = manhattan(registerPoint(insts[pa[0]].master, signal.pin[a]), centreOf(pa[0], first.to));
        first.estimate = timing.registerDelayPs + wire(first.length);
        first.dataPath = first.estimate;
        first.holdsRegister = true;
        stages[a].push_back(first);
        for (const PassUse& pass : use.passes) {
          if (insts[pass.inst].die != a) continue;
          Stage stage{pass.inst, portBit(pass.inst, pass.from), portBit(pass.inst, pass.to), 0, 0};
          stage.length = manhattan(centreOf(pass.inst, stage.from), centreOf(pass.inst, stage.to));
          // Every pass-through, the one from the bond pin to the edge
          // included, is at least one buffer stage.
          stage.estimate = timing.feedthroughDelayPs + wire(stage.length);
          stage.dataPath = stage.estimate;
          stages[a].push_back(stage);
        }
      }
      {
        for (const PassUse& pass : use.passes) {
          if (insts[pass.inst].die != b) continue;
          Stage stage{pass.inst, portBit(pass.inst, pass.from), portBit(pass.inst, pass.to), 0, 0};
          stage.length = manhattan(centreOf(pass.inst, stage.from), centreOf(pass.inst, stage.to));
          stage.estimate = timing.feedthroughDelayPs + wire(stage.length);
          stage.dataPath = stage.estimate;
          stages[b].push_back(stage);
        }
        std::string in = pb.size() == 1 ? use.bondBus[b] : use.faces.back().busY;
        Stage last{pb.back(), portBit(pb.back(), in), "", 0, 0};
        last.length = manhattan(centreOf(pb.back(), last.from), registerPoint(insts[pb.back()].master, signal.pin[b]));
        last.estimate = wire(last.length) + timing.registerDelayPs;
        // The capture register's term stands for its setup time, which is
        // no delay on the data path and so covers no part of the hold need.
        last.dataPath = wire(last.length);
        last.holdsRegister = true;
        stages[b].push_back(last);
      }

      double estimate[2] = {0, 0};
      double dataPath[2] = {0, 0};
      for (int d = 0; d < 2; ++d) {
        for (const Stage& stage : stages[d]) {
          estimate[d] += stage.estimate;
          dataPath[d] += stage.dataPath;
        }
      }
      Budget budget;
      budget.signal = s;
      budget.periodPs = period;
      budget.skewPs = skewPs(pa.front(), pb.back());
      const int holdTotal = timing.holdMarginPs + budget.skewPs;
      int available = period - timing.bondDelayPs - budget.skewPs;
      budget.dieShare[a] = int(std::floor(double(available) * estimate[a] / (estimate[a] + estimate[b])));
      budget.dieShare[b] = available - budget.dieShare[a];
      // The hold need is split by the data-path delay each side has, since a
      // stage's shortest delay grows with its longest.
      double pathTotal = dataPath[a] + dataPath[b];
      budget.holdMin[a] = pathTotal > 0 ? int(std::ceil(double(holdTotal) * dataPath[a] / pathTotal)) : holdTotal;
      budget.holdMin[b] = holdTotal - budget.holdMin[a];
      Transfer transfer;
      transfer.budget = budget;
      transfer.period = period;
      transfer.launchDie = a;
      for (int d = 0; d < 2; ++d) {
        transfer.stages[d] = stages[d];
        transfer.estimate[d] = estimate[d];
        transfer.dataPath[d] = dataPath[d];
      }
      for (int d = 0; d < 2; ++d) transfer.setup[d] = splitSetup(transfer, d);
      transfers.push_back(transfer);
    }
  }

  // A port or path of a shared master gets the smallest setup share and the
  // largest hold share of its copies. Where those come from different copies
  // (in stack B bank 0 bonds over the lsu and bank 4 four lanes away), the
  // window between them can close, so each copy's hold share is bounded by
  // the smallest setup share less the stage's own fixed delay. Setup is met at
  // the slow corner and hold at the fast one, where every delay the block adds
  // is shorter by hold_corner_ratio, so the bound is scaled by that ratio.
  // The small term keeps a product such as 0.58 x 50 from rounding down to 28.
  struct Smallest {
    int share = 0;
    int inst = 0;
  };
  using StageKey = std::tuple<int, std::string, std::string>;
  std::map<StageKey, Smallest> smallestSetup;
  auto keyOf = [&](const Stage& stage) { return StageKey{insts[stage.inst].master, stage.from, stage.to}; };
  for (const Transfer& t : transfers) {
    for (int d = 0; d < 2; ++d) {
      for (size_t k = 0; k < t.stages[d].size(); ++k) {
        auto key = keyOf(t.stages[d][k]);
        auto it = smallestSetup.find(key);
        if (it == smallestSetup.end() || t.setup[d][k] < it->second.share) {
          smallestSetup[key] = {t.setup[d][k], t.stages[d][k].inst};
        }
      }
    }
  }
  auto portName = [&](const Stage& stage) {
    const std::string& master = masters[insts[stage.inst].master].hardenedAs;
    if (stage.from.empty()) return master + "." + stage.to;
    if (stage.to.empty()) return master + "." + stage.from;
    return master + "." + stage.from + " to " + stage.to;
  };

  // Setup shares below the fixed delay
  auto fixedDelay = [&](const Stage& stage) {
    return stage.holdsRegister ? timing.registerDelayPs : timing.feedthroughDelayPs;
  };
  for (const Transfer& t : transfers) {
    for (int d = 0; d < 2; ++d) {
      for (const Stage& stage : t.stages[d]) {
        const Smallest& smallest = smallestSetup[keyOf(stage)];
        if (smallest.share >= fixedDelay(stage)) continue;
        std::ostringstream msg;
        msg << (stage.holdsRegister ? "port " : "path ") << portName(stage) << ": setup share " << smallest.share
            << " ps in " << insts[smallest.inst].name << " is below "
            << (stage.holdsRegister ? "register_delay" : "feedthrough_delay") << " (" << fixedDelay(stage)
            << " ps), so no hold share fits";
        throw PlanError(msg.str());
      }
    }
  }

  // Bounded hold split
  for (Transfer& t : transfers) {
    std::vector<int> bound[2];
    int room[2] = {0, 0};
    for (int d = 0; d < 2; ++d) {
      for (const Stage& stage : t.stages[d]) {
        bound[d].push_back(int(std::floor(timing.holdCornerRatio * (smallestSetup[keyOf(stage)].share - fixedDelay(stage)) + 1e-9)));
        room[d] += bound[d].back();
      }
    }
    // A die's hold share beyond its room goes to the other die.
    for (int d = 0; d < 2; ++d) {
      int excess = t.budget.holdMin[d] - room[d];
      if (excess <= 0) continue;
      t.budget.holdMin[d] -= excess;
      t.budget.holdMin[1 - d] += excess;
    }
    if (t.budget.holdMin[0] > room[0] || t.budget.holdMin[1] > room[1]) {
      const Stage& launch = t.stages[t.launchDie].front();
      const Stage& capture = t.stages[1 - t.launchDie].back();
      std::ostringstream msg;
      msg << "signal " << signals[t.budget.signal].name << ": hold need "
          << t.budget.holdMin[0] + t.budget.holdMin[1] << " ps exceeds the " << room[0] + room[1]
          << " ps that its stages can take within their bounds, from " << portName(launch) << " in "
          << insts[launch.inst].name << " to " << portName(capture) << " in " << insts[capture.inst].name;
      throw PlanError(msg.str());
    }
    for (int d = 0; d < 2; ++d) t.hold[d] = splitHold(t, d, bound[d]);
  }

  // Share per partition
  for (const Transfer& t : transfers) {
    const Budget& budget = t.budget;
    budgets.push_back(budget);
    for (int d = 0; d < 2; ++d) {
      for (size_t k = 0; k < t.stages[d].size(); ++k) {
        const Stage& stage = t.stages[d][k];
        const int period = t.period;
        int share = t.setup[d][k];
        int holdShare = t.hold[d][k];
        int master = insts[stage.inst].master;
          if (stage.from.empty() || stage.to.empty()) {
            const std::string& port = stage.from.empty() ? stage.to : stage.from;
            PortBudget& pb2 = portBudgets[master][port];
            int external = period - share;
            // A register's hold share is data path it must have. At an output
            // that is all. At an input the block's own timing also checks the
            // capture register's hold time, which the hold margin stands for,
            // so the margin is given back there; the bond's delay is not,
            // because its figure is an upper estimate.
            bool input = !stage.from.empty();
            int minExternal = input ? timing.holdMarginPs - holdShare : -holdShare;
            pb2.isInput = input;
            if (!pb2.hasMax) {
              pb2.maxExternal = external;
              pb2.minExternal = minExternal;
              pb2.hasMax = true;
            } else {
              pb2.maxExternal = std::max(pb2.maxExternal, external);
              pb2.minExternal = std::min(pb2.minExternal, minExternal);
            }
          } else {
            auto& list = pathBudgets[master];
            auto it = std::find_if(list.begin(), list.end(), [&](const PathBudget& x) {
              return x.from == stage.from && x.to == stage.to;
            });
            if (it == list.end()) {
              list.push_back({stage.from, stage.to, share, holdShare});
            } else {
              it->maxPs = std::min(it->maxPs, share);
              it->minPs = std::max(it->minPs, holdShare);
            }
          }
      }
    }
  }
}

}  // namespace d2d
