// Runs the power testbench and dumps the design's nets as VCD over its window

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const char* vcd_arg = context->commandArgsPlusMatch("vcd=");
    if (!vcd_arg || !*vcd_arg) {
        std::fprintf(stderr, "power: +vcd=FILE is required\n");
        return 2;
    }
    const std::string vcd_path = std::string(vcd_arg).substr(std::strlen("+vcd="));

    auto top = std::make_unique<Vpower_bench>(context.get(), "");
    VerilatedVcdC vcd;
    bool opened = false;
    bool closed = false;
    uint64_t opened_at = 0;
    uint64_t closed_at = 0;

    while (!context->gotFinish()) {
        top->eval();

        // window edges
        if (!opened && top->window) {
            top->trace(&vcd, 99);
            vcd.open(vcd_path.c_str());
            opened = true;
            opened_at = context->time();
        }
        if (opened && !closed) {
            vcd.dump(context->time());
            if (!top->window) {
                vcd.close();
                closed = true;
                closed_at = context->time();
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (!closed) {
        std::fprintf(stderr, "power: window %s\n", opened ? "never closed" : "never opened");
        return 2;
    }
    std::printf("power: window %llu to %llu ps\n", static_cast<unsigned long long>(opened_at),
                static_cast<unsigned long long>(closed_at));
    return context->gotFinish() ? 0 : 2;
}
