// Planner state shared by the stages. Indices point into the vectors of Planner.
#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "geometry.h"
#include "model.h"

namespace d2d {

struct Options {
  std::string bumpPlan;
  std::string out;
  std::string previous;
  std::string clocks;
  bool fullReplan = false;
};

struct DieData {
  DieSpec spec;
  Floorplan fp;
  Xform toAsm;
  Rect asmRect;
  bool top = false;
};

struct Site {
  Point u;
  std::string supply;
  bool poor = false;
  Coord detour = 0;
};

struct MasterData {
  int die = 0;
  std::string name;
  const Master* master = nullptr;
  std::vector<int> instances;
  Coord phaseX = 0;
  Coord phaseY = 0;
  Coord trackPhase = 0;
  std::vector<Site> sites;
  std::map<Point, int> siteAt;
  std::vector<bool> siteTaken;
  std::string hardenedAs;
};

struct InstData {
  int die = 0;
  std::string name;
  int master = 0;
  std::string orient;
  Xform toDie;
  Xform toAsm;
  Rect dieRect;
  Rect asmRect;
};

struct RegionSite {
  int siteC = 0;
  int siteM = 0;
  bool poor = false;
  Coord detour = 0;
};

// Sites shared by every instance pair with one master pair and one
// master-to-master map. C is the bottom die, M the top die.
struct Region {
  int masterC = 0;
  int masterM = 0;
  Xform map;
  std::vector<std::pair<int, int>> pairs;
  std::vector<RegionSite> sites;
  std::string name;
};

// Two instances of one die that share an edge.
struct Abutment {
  int a = 0;
  int b = 0;
  int sideA = 0;  // master side of a on the shared edge
  int sideB = 0;
  bool vertical = true;  // the shared edge is a vertical line in the die
  Coord lo = 0, hi = 0;  // extent along the edge, die frame
  Coord at = 0;          // position of the edge line, die frame
  bool selfFacing = false;
};

struct Signal {
  std::string name;
  std::string link;
  std::string bus;
  int bit = -1;
  bool unregistered = false;
  std::string kind;
  int srcDie = 0;
  int inst[2] = {-1, -1};
  std::string pin[2];
  std::string net[2];
};

struct Route {
  std::vector<int> pathSrc;   // source instance first, bond instance last
  std::vector<int> pathSink;  // bond instance first, sink instance last
  int region = -1;
  int pairIndex = -1;
  Coord length[2] = {0, 0};  // by die index
  int delayPs = 0;
  Coord cost = 0;
  int feedthroughs = 0;
};

struct Link {
  std::string name;
  int srcDie = 0;
  int srcInst = -1;
  int sinkInst = -1;
  std::vector<int> signals;
  int width = 0;
  std::vector<Route> candidates;
  Route route;
  bool kept = false;
  std::string classOnDie[2];
  std::string reasonCode;
  std::string reasonDetail;
};

// One master port bit that takes a bond pin, placed at fromRoot(root site).
struct UnitKey {
  int master = 0;
  std::string port;
  Xform fromRoot;
  bool edge = false;  // a feedthrough bond port, costed to its entry edge
  int edgeSide = -1;
  Point target;       // register, or the edge point for a feedthrough
};

// Signals that must share one site: every master port bit they bond through
// is tied to the others by the region maps of their instance pairs.
struct Unit {
  std::vector<int> signals;
  std::vector<UnitKey> keys;
  int rootMaster = 0;
  int group = -1;
  int site = -1;  // site index in the root master
  Coord cost = 0;
  Point idealRoot;
  bool kept = false;
};

// Units with the same masters and maps compete for one set of root sites.
struct SiteGroup {
  int rootMaster = 0;
  std::vector<std::pair<int, Xform>> signature;
  std::vector<int> sites;  // root master site indices valid in every master
  std::vector<Coord> detour;
  std::vector<bool> poor;
  std::vector<int> units;
  std::string name;
};

struct UnregisteredPlacement {
  int signal = -1;
  Point assembly;
  int instC = -1;
  int instM = -1;
  int siteC = -1;
  int siteM = -1;
};

// A port the planner adds to a master, or an original port it moves to an edge.
struct PortDef {
  std::string bus;
  int width = 0;
  std::string direction;
  bool added = false;
};

// A supply pad as written into both bump maps.
struct SupplyBump {
  Point assembly;
  std::string net;
};

// Die y band of one of the die top's M8 supply stripes.
struct Stripe {
  Coord lo = 0;
  Coord hi = 0;
  std::string net;
};

struct Pin {
  int master = 0;
  std::string port;
  Rect rect;
  std::string kind;  // bond, edge, feedthrough or tie
  int side = -1;
};

// One pass-through inside a feedthrough master, bus to bus.
struct PassThrough {
  std::string from;
  std::string to;
  int width = 0;
};

struct Budget {
  int signal = 0;
  int periodPs = 0;
  int dieShare[2] = {0, 0};
  int holdMin[2] = {0, 0};
  int skewPs = 0;
};

// Timing limits on one master port bit, worst over the instances that share it.
struct PortBudget {
  bool isInput = false;
  bool hasMax = false;
  int maxExternal = 0;
  int minExternal = 0;
};

struct PathBudget {
  std::string from;
  std::string to;
  int maxPs = 0;
  int minPs = 0;
};

class Planner {
 public:
  explicit Planner(const Options& options) : options_(options) {}
  std::string run();

  // Stages, public for the unit tests.
  void load();
  void buildFrames();
  void buildRegions();
  void collectSignals();
  void buildAbutments();
  void buildEdgeSlots();
  void routeLinks();
  void buildUnits();
  void assignSites();
  void placePins();
  void computeBudgets();
  void writeOutputs(const std::string& folder);

  BumpPlan plan;
  DieData dies[2];  // 0 bottom, 1 top
  std::vector<MasterData> masters;
  std::vector<InstData> insts;
  std::vector<Region> regions;
  std::vector<Abutment> abutments;
  std::vector<Stripe> stripes[2];                    // by die
  std::map<std::pair<int, int>, Coord> edgeCapacity;  // master, side
  std::vector<Signal> signals;
  std::vector<Link> links;
  std::vector<Unit> units;
  std::vector<SiteGroup> groups;
  std::vector<int> signalLink;
  std::vector<int> signalUnit;
  std::vector<Coord> signalCost;
  std::vector<Coord> signalBestFree;
  std::vector<std::string> reasonCode;
  std::vector<std::string> reasonDetail;
  std::vector<UnregisteredPlacement> unregistered;
  std::map<int, std::map<std::string, PortDef>> portDefs;  // by master
  std::map<int, std::vector<PassThrough>> passThroughs;    // by master
  std::map<int, std::set<std::string>> tiedPorts;           // by master, channel input bits with a tie pin
  std::vector<Pin> pins;
  std::vector<Budget> budgets;
  std::map<int, std::map<std::string, PortBudget>> portBudgets;  // by master, port bit
  std::map<int, std::vector<PathBudget>> pathBudgets;            // by master
  std::vector<std::string> changes;
  std::vector<std::string> notes;
  Previous previous;
  bool hasPrevious = false;
  ClockArrivals clockArrivals;
  bool hasClockArrivals = false;
  long searchNodes = 0;
  bool searchExhaustive = true;

  Coord tolerance() const { return plan.pitch / 2; }
  int instByName(int die, const std::string& name) const;
  int masterOf(int inst) const { return insts[inst].master; }
  std::string frameText() const;
  Point registerPoint(int master, const std::string& port) const;
  // Assembly point of a registered signal's bump.
  Point bumpPoint(int signal) const;
  int keyOf(const Unit& unit, int master) const;
  Coord pinLength() const;
  // Skew allowance between a launching and a capturing instance: the clock
  // arrival file's worst difference over corners, else the bump plan's figure.
  int skewPs(int launch, int capture) const;
  void checkClockArrivals() const;
  // Supply sites whose pad lies inside both dies, in lattice order.
  std::vector<SupplyBump> supplyBumps() const;

  // Port naming of feedthrough channels.
  static std::string channelPort(const std::string& cls, int side, int index);
  static std::string bondPort(const std::string& cls);
  static std::string tiePort(const std::string& port);

 private:
  Options options_;
};

std::string bitName(const std::string& bus, int bit);

}  // namespace d2d
