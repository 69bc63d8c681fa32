#include <unistd.h>

#include <filesystem>
#include <sstream>

#include "planner.h"

namespace d2d {

namespace fs = std::filesystem;

namespace {

// Removes the scratch folder unless released.
struct Scratch {
  fs::path path;
  bool keep = false;
  ~Scratch() {
    if (!keep && !path.empty()) {
      std::error_code ignored;
      fs::remove_all(path, ignored);
    }
  }
};

}  // namespace

std::string Planner::run() {
  load();
  buildFrames();
  checkClockArrivals();
  buildRegions();
  collectSignals();
  buildAbutments();
  buildEdgeSlots();
  routeLinks();
  buildUnits();
  assignSites();
  placePins();
  computeBudgets();

  // Change list against the previous decisions
  if (hasPrevious) {
    std::map<std::string, Point> now;
    for (const Unit& unit : units) {
      for (int s : unit.signals) now[signals[s].name] = bumpPoint(s);
    }
    for (const UnregisteredPlacement& placement : unregistered) now[signals[placement.signal].name] = placement.assembly;
    auto site = [&](Point p) {
      std::ostringstream text;
      text << "(" << (p.x - plan.latticeOrigin.x) / plan.pitch << ", " << (p.y - plan.latticeOrigin.y) / plan.pitch
           << ")";
      return text.str();
    };
    for (auto& [name, old] : previous.signals) {
      auto it = now.find(name);
      if (it == now.end()) {
        changes.push_back("removed " + name + ", site " + site(old.assembly) + " freed");
      } else if (it->second != old.assembly) {
        changes.push_back("moved " + name + " from site " + site(old.assembly) + " to " + site(it->second));
      }
    }
    for (auto& [name, p] : now) {
      if (!previous.signals.count(name)) changes.push_back("added " + name + " at site " + site(p));
    }
    for (const Link& link : links) {
      if (!previous.links.count(link.name)) changes.push_back("added link " + link.name);
    }
    for (auto& [name, link] : previous.links) {
      bool found = false;
      for (const Link& current : links) found |= current.name == name;
      if (!found) changes.push_back("removed link " + name);
    }
  }
  for (const UnregisteredPlacement& placement : unregistered) {
    notes.push_back(signals[placement.signal].name + " (" + signals[placement.signal].kind +
                    ") takes a clear site near the overlap centre with no partition pin; the die top connects it");
  }

  // Scratch folder beside the output
  fs::path out = fs::absolute(options_.out).lexically_normal();
  if (out.filename().empty()) out = out.parent_path();
  if (!fs::is_directory(out.parent_path())) {
    throw PlanError("output folder " + out.parent_path().string() + " does not exist");
  }
  Scratch scratch;
  scratch.path = out.parent_path() / ("." + out.filename().string() + ".d2dplan-" + std::to_string(getpid()));
  std::error_code error;
  fs::remove_all(scratch.path, error);
  fs::create_directories(scratch.path);
  writeOutputs(scratch.path.string());

  fs::path old = out.parent_path() / ("." + out.filename().string() + ".d2dplan-old-" + std::to_string(getpid()));
  bool replaced = fs::exists(out);
  if (replaced) fs::rename(out, old);
  fs::rename(scratch.path, out, error);
  if (error) {
    if (replaced) fs::rename(old, out);
    throw PlanError("cannot move the outputs into " + out.string() + ": " + error.message());
  }
  scratch.keep = true;
  fs::remove_all(old, error);

  std::ostringstream summary;
  summary << "d2dplan: planned " << signals.size() << " bond signals in " << links.size() << " links on " << plan.name
          << ", tolerance " << tolerance() << " nm, output in " << options_.out;
  return summary.str();
}

}  // namespace d2d
