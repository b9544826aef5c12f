#include <memory>
#include <string>
#include <verilated.h>
#include <verilated_saif_c.h>
#include "Vrdp_tb.h"
#include "Vrdp_tb___024root.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto bench = std::make_unique<Vrdp_tb>(context.get());

  // activity file from +saif=FILE
  std::string file = context->commandArgsPlusMatch("saif=");
  file = file.empty() ? "activity.saif" : file.substr(6);
  const auto saif = std::make_unique<VerilatedSaifC>();
  bench->trace(saif.get(), 99);
  saif->open(file.c_str());

  // Verilator 5.046 raises the trace flag of a forever loop's variables only after the
  // loop, so the bench's clocks and the whole clock tree would read as never toggling.
  // Every flag is raised before each sample instead, which adds about two minutes.
  auto& changed = bench->rootp->__Vm_traceActivity;
  while (!context->gotFinish()) {
    bench->eval();
    for (size_t group = 0; group < changed.size(); ++group) changed[group] = 1;
    saif->dump(context->time());
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  saif->close();
  return context->gotFinish() ? 0 : 1;
}
