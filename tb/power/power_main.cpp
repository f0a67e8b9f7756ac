// ===========================================================================
// power_main.cpp  Toggle and high-time counts of every net in the window
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vpower.h"
#include "verilated.h"

// Each net is sampled once per time step, after the step has settled, so
// zero-delay glitches between delta cycles are not counted.
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vpower>(context.get(), "power");

  std::string path = context->commandArgsPlusMatch("power_activity=");
  path = path.size() > 16 ? path.substr(16) : "";
  if (path.empty()) {
    std::fprintf(stderr, "POWER error: +power_activity is required\n");
    return 1;
  }

  constexpr int nets = POWER_NETS;
  constexpr int words = (nets + 31) / 32;
  std::vector<uint32_t> previous(words, 0);
  std::vector<uint64_t> toggles(nets, 0);
  std::vector<uint64_t> high(nets, 0);
  std::vector<uint64_t> since(nets, 0);
  uint64_t opened = 0;
  uint64_t closed = 0;
  int stage = 0;

  while (!context->gotFinish() && stage < 2) {
    top->eval();
    uint64_t now = context->time();
    if (stage == 0 && top->window) {
      for (int word = 0; word < words; word++) previous[word] = top->probe[word];
      for (int net = 0; net < nets; net++) since[net] = now;
      opened = now;
      stage = 1;
    } else if (stage == 1) {
      for (int word = 0; word < words; word++) {
        uint32_t value = top->probe[word];
        uint32_t changed = value ^ previous[word];
        while (changed) {
          int bit = __builtin_ctz(changed);
          int net = word * 32 + bit;
          if ((previous[word] >> bit) & 1u) high[net] += now - since[net];
          since[net] = now;
          toggles[net]++;
          changed &= changed - 1;
        }
        previous[word] = value;
      }
      if (!top->window) {
        closed = now;
        stage = 2;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  // Finish the run with the counts kept, so that the bench still judges it
  while (!context->gotFinish()) {
    top->eval();
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (stage != 2) {
    std::fprintf(stderr, "POWER error: the window %s\n", stage == 0 ? "never opened" : "never closed");
    return 1;
  }
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) {
    std::fprintf(stderr, "POWER error: cannot write %s\n", path.c_str());
    return 1;
  }
  std::fprintf(file, "window %llu %llu %s\n", static_cast<unsigned long long>(opened),
               static_cast<unsigned long long>(closed), context->timeprecisionString());
  for (int net = 0; net < nets; net++) {
    uint64_t time_high = high[net];
    if ((previous[net / 32] >> (net % 32)) & 1u) time_high += closed - since[net];
    std::fprintf(file, "%d %llu %llu\n", net, static_cast<unsigned long long>(toggles[net]),
                 static_cast<unsigned long long>(time_high));
  }
  std::fclose(file);
  return 0;
}
