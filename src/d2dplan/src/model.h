// Input files as read from disk, before any planning.
#pragma once

#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

#include "geometry.h"

namespace d2d {

// Any refusal. main() prints it as one error line and exits with status 2.
class PlanError : public std::runtime_error {
 public:
  explicit PlanError(const std::string& message) : std::runtime_error(message) {}
};

struct SupplySite {
  int di = 0;
  int dj = 0;
  std::string net;
};

struct DieSpec {
  std::string name;
  std::string floorplan;
  std::string role;
  std::string orient;
  Point loc;
  double zUm = 0;
  double thicknessUm = 0;
};

struct ClockSpec {
  std::string name;
  std::string port;
  int periodPs = 0;
};

// Outside timing of the ports that reach the package, and of the clock pin
struct PackageTiming {
  int inputMaxPs = 0;
  int inputMinPs = 0;
  int outputMaxPs = 0;
  int outputMinPs = 0;
  std::vector<std::string> resetPorts;
  int resetMaxDelayPs = 0;
  int clockTransitionPs = 0;
  int clockSourceLatencyPs = 0;
};

struct Timing {
  std::map<std::string, ClockSpec> clocks;
  int bondDelayPs = 0;
  int dieSkewPs = -1;  // absent unless the bump plan gives one
  int holdMarginPs = 0;
  double wireDelayPsPerUm = 0;
  int feedthroughDelayPs = 0;
  int registerDelayPs = 0;
  double holdCornerRatio = 1.0;
  PackageTiming package;
};

struct BumpPlan {
  std::string path;
  std::string sha;
  std::string name;
  Coord pitch = 0;
  Point latticeOrigin;
  int periodX = 1;
  int periodY = 1;
  std::vector<SupplySite> supplySites;
  std::string bumpCell;
  Coord pad = 0;
  std::string bondPortPattern;
  std::map<std::string, std::string> unregistered;
  std::vector<DieSpec> dies;
  Timing timing;
  Coord poorSiteMargin = 0;
  std::string techLef;
  std::vector<std::string> cellLefs;

  // Supply net of assembly site (i, j), or empty for a signal site.
  std::string supplyNet(Coord i, Coord j) const;
};

struct PinLayer {
  std::string name;
  std::string direction;
  Coord pitch = 0;
  Coord offset = 0;
  Coord width = 0;
  bool vertical() const { return direction == "vertical"; }
};

struct MasterPort {
  std::string name;
  std::string bus;
  int bit = -1;
  std::string direction;
};

struct Blockage {
  std::string kind;
  Rect rect;
  std::vector<std::string> layers;
};

struct Master {
  std::string name;
  Point size;
  std::string clockPort;
  std::vector<MasterPort> ports;
  std::map<std::string, int> portIndex;
  std::vector<Blockage> blockages;
  std::map<std::string, Point> registers;
};

struct Instance {
  std::string name;
  std::string master;
  Point origin;
  std::string orient;
};

struct DiePort {
  std::string name;
  std::string direction;
};

struct NetPin {
  std::string instance;
  std::string pin;
};

struct Net {
  std::string name;
  std::optional<std::string> port;
  std::vector<NetPin> pins;
};

struct Floorplan {
  std::string path;
  std::string sha;
  std::string die;
  std::string design;
  Point size;
  PinLayer pinLayer;
  std::map<std::string, Master> masters;
  std::vector<Instance> instances;
  std::vector<DiePort> ports;
  std::vector<Net> nets;
};

// Previous run's decision file, as far as replay needs it.
struct PreviousHop {
  std::string die;
  std::string instance;
  std::string role;
};

struct PreviousLink {
  std::string name;
  std::vector<PreviousHop> route;
};

struct PreviousSignal {
  std::string name;
  std::string link;
  Point assembly;
  std::optional<std::pair<std::string, std::string>> reason;
};

struct PreviousPin {
  std::string master;
  std::string port;
  Rect rect;
  std::string kind;
};

struct Previous {
  std::string path;
  std::map<std::string, PreviousLink> links;
  std::map<std::string, PreviousSignal> signals;
  std::vector<PreviousPin> pins;
};

// Mean register clock arrival of every instance, in ps, at each corner.
// A die's entry is the arrival of its own clock entry from the common source,
// taken at the corner of the die that carries that path (the bottom die).
struct ClockArrivals {
  std::string path;
  std::string sha;
  std::string source;
  std::vector<std::string> corners;
  double uncertaintyPs = 0;  // added to every transfer's skew
  std::map<std::string, std::map<std::string, double>> entry;      // die, corner
  std::map<std::string, std::map<std::string, double>> instances;  // instance, corner
  std::map<std::string, std::string> dieOf;                        // instance, die
};

BumpPlan readBumpPlan(const std::string& path);
ClockArrivals readClockArrivals(const std::string& path);
Floorplan readFloorplan(const std::string& path);
Previous readPrevious(const std::string& path);

std::string sha256File(const std::string& path);
bool globMatch(const std::string& pattern, const std::string& text);
// Splits "name[3]" into ("name", 3); a scalar gives (name, -1).
std::pair<std::string, int> splitBit(const std::string& name);

}  // namespace d2d
