// Wall clock and coverage on exit for the coverage runs
#include "verilated.h"
#include "verilated_cov.h"

#include <chrono>

namespace {

const auto started = std::chrono::steady_clock::now();

void write_coverage(void*) { Verilated::threadContextp()->coveragep()->write(); }

}  // namespace

extern "C" double wall_seconds() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

// $fatal leaves through the exit callbacks, not through the end of main
extern "C" void cover_on_exit() { Verilated::addExitCb(write_coverage, nullptr); }
