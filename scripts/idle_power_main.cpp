#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vidle_power_bench.h"
#include "Vidle_power_bench__Dpi.h"

static int window_requested = 0;

void idle_power_window(int open) { window_requested = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->traceEverOn(true);
    context->commandArgs(argc, argv);

    const std::string option = context->commandArgsPlusMatch("vcd=");
    if (option.empty()) {
        std::fprintf(stderr, "WINDOW FAIL no +vcd=FILE given\n");
        return 1;
    }
    const std::string vcd_file = option.substr(std::string{"+vcd="}.size());

    const std::unique_ptr<Vidle_power_bench> top{new Vidle_power_bench{context.get(), ""}};
    std::unique_ptr<VerilatedVcdC> vcd;
    uint64_t window_start = 0;
    int windows = 0;

    // The dump starts at time zero of the window, so that the activity file
    // spans the window alone and its first values count as no transition.
    while (!context->gotFinish()) {
        top->eval();
        if (window_requested && !vcd && windows == 0) {
            vcd.reset(new VerilatedVcdC);
            top->trace(vcd.get(), 99);
            vcd->open(vcd_file.c_str());
            window_start = context->time();
            windows++;
        }
        if (vcd) {
            vcd->dump(context->time() - window_start);
            if (!window_requested) {
                vcd->close();
                vcd.reset();
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (vcd) {
        std::printf("WINDOW FAIL the run ended with the window open\n");
        vcd->close();
    }
    if (windows == 0) std::printf("WINDOW FAIL the window never opened\n");
    top->final();
    context->statsPrintSummary();
    return 0;
}
