#include <cstdlib>
#include <memory>

#include "Varb_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double setting(const char* name, double fallback) {
    const char* text = std::getenv(name);
    return text ? std::atof(text) : fallback;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Varb_tb> top{new Varb_tb{context.get()}};

    // the window comes from the environment, so the bench sees exactly the plusargs of its own run
    const char* path = std::getenv("ACTIVITY_FILE");
    double scale = 1.0;
    for (int exponent = context->timeprecision(); exponent < -9; exponent++) scale *= 10.0;
    const uint64_t from = static_cast<uint64_t>(setting("ACTIVITY_FROM_NS", 0.0) * scale);
    const uint64_t to = static_cast<uint64_t>(setting("ACTIVITY_TO_NS", 1e12) * scale);
    VerilatedSaifC trace;
    top->trace(&trace, 99);

    bool opened = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (path && !opened && now >= from) {
            trace.open(path);
            opened = true;
        }
        if (trace.isOpen()) {
            if (now > to) {
                trace.close();
            } else {
                trace.dump(now);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (trace.isOpen()) trace.close();
    top->final();
    return (path && !opened) ? 3 : 0;
}
