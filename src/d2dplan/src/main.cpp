#include <cstring>
#include <iostream>

#include "planner.h"

namespace {

const char* kUsage =
    "usage: d2dplan plan --bumpplan FILE --out DIR [--clocks ARRIVALS] [--previous DECISIONS] [--full-replan]\n"
    "       d2dplan --help | --version\n"
    "\n"
    "Plans the die-to-die bumps, pins, feedthroughs and interface budgets of a\n"
    "face-to-face two-die stack from a bump plan and the floorplan export of each\n"
    "die. Outputs are written to a scratch folder beside DIR and moved to DIR only\n"
    "when every stage has passed. A refusal prints one error line, exits with\n"
    "status 2 and leaves DIR and every input untouched.\n"
    "\n"
    "  --bumpplan FILE        bump plan (format d2d-bumpplan-1)\n"
    "  --out DIR              output folder\n"
    "  --previous DECISIONS   decisions.json of an earlier run to replay\n"
    "  --full-replan          with --previous, allow kept decisions to move\n"
    "  --clocks ARRIVALS      clock arrival of every instance (d2d-clock-1); sets each transfer's skew\n"
    "  --version              print the release number and exit\n";

int refuse(const std::string& message) {
  std::cerr << "d2dplan: error: " << message << "\n";
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc >= 2 && (!std::strcmp(argv[1], "--help") || !std::strcmp(argv[1], "-h"))) {
    std::cout << kUsage;
    return 0;
  }
  if (argc >= 2 && !std::strcmp(argv[1], "--version")) {
    std::cout << "d2dplan " << D2DPLAN_VERSION << "\n";
    return 0;
  }
  if (argc < 2 || std::strcmp(argv[1], "plan") != 0) {
    return refuse(argc < 2 ? "no command given; see d2dplan --help" : std::string("unknown command ") + argv[1] +
                                                                          "; see d2dplan --help");
  }
  d2d::Options options;
  for (int k = 2; k < argc; ++k) {
    std::string arg = argv[k];
    auto value = [&](std::string& target) {
      if (k + 1 >= argc) return false;
      target = argv[++k];
      return true;
    };
    bool ok = true;
    if (arg == "--bumpplan") {
      ok = value(options.bumpPlan);
    } else if (arg == "--out") {
      ok = value(options.out);
    } else if (arg == "--previous") {
      ok = value(options.previous);
    } else if (arg == "--clocks") {
      ok = value(options.clocks);
    } else if (arg == "--full-replan") {
      options.fullReplan = true;
    } else if (arg == "--help" || arg == "-h") {
      std::cout << kUsage;
      return 0;
    } else {
      return refuse("unknown option " + arg + "; see d2dplan --help");
    }
    if (!ok) return refuse("option " + arg + " needs a value");
  }
  if (options.bumpPlan.empty()) return refuse("--bumpplan is required");
  if (options.out.empty()) return refuse("--out is required");
  if (options.fullReplan && options.previous.empty()) return refuse("--full-replan needs --previous");
  try {
    d2d::Planner planner(options);
    std::cout << planner.run() << "\n";
  } catch (const d2d::PlanError& error) {
    return refuse(error.what());
  } catch (const std::exception& error) {
    return refuse(std::string("internal error: ") + error.what());
  }
  return 0;
}
