// Netlist bench with a windowed activity dump

#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vsf_power.h"

namespace {
bool dump_on = false;
}

// Called by the window module
extern "C" void sf_power_dump(int on) {
  dump_on = on != 0;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vsf_power>(context.get());

  // Dump file from +power_vcd
  // The dump opens once, when the window opens, so the file starts and ends with the window.
  const std::string argument = context->commandArgsPlusMatch("power_vcd=");
  std::string path = argument.empty() ? "" : argument.substr(std::string("+power_vcd=").size());
  std::unique_ptr<VerilatedVcdC> dump;

  // Run the bench's time slots
  while (!context->gotFinish()) {
    bench->eval();
    if (dump_on && !dump && !path.empty()) {
      dump = std::make_unique<VerilatedVcdC>();
      bench->trace(dump.get(), 99);
      dump->open(path.c_str());
      path.clear();
    }
    if (dump) {
      dump->dump(context->time());
      if (!dump_on) {
        dump->close();
        dump.reset();
      }
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }

  if (dump) {
    dump->close();
  }
  bench->final();
  return 0;
}
