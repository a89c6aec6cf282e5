// -----------------------------------------------------------------------------
// tb_lane.cpp  Cycle driver for the lane unit test
// -----------------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vlane.h"
#include "verilated.h"

// Stimulus lines hold "rst valid frame_b pos index bank n sample p0 d1 d2"
// for one cycle, sample as the 24-bit {I, Q} pattern. Each cycle prints
// "sum_valid sum_t sum_index sum_bank lane_sum" after the rising edge.
int main(int argc, char **argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s stimulus output\n", argv[0]);
        return 2;
    }
    FILE *in = std::fopen(argv[1], "r");
    FILE *out = std::fopen(argv[2], "w");
    if (!in || !out) {
        std::fprintf(stderr, "cannot open stimulus or output file\n");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vlane>(context.get());

    unsigned long rst, valid, frame_b, pos, index, bank, n, sample, p0, d1, d2;
    long cycles = 0;
    top->clk = 0;
    top->eval();
    while (std::fscanf(in, "%lu %lu %lu %lu %lu %lu %lu %lu %lu %lu %lu", &rst, &valid,
                       &frame_b, &pos, &index, &bank, &n, &sample, &p0, &d1, &d2) == 11) {
        top->rst = rst;
        top->lane_valid = valid;
        top->lane_frame_b = frame_b;
        top->lane_pos = pos;
        top->lane_index = index;
        top->lane_bank = bank;
        top->lane_n = n;
        top->lane_sample = sample;
        top->desc_p0 = p0;
        top->desc_d1 = d1;
        top->desc_d2 = d2;
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        std::fprintf(out, "%d %d %d %d %llu\n", top->sum_valid, top->sum_t, top->sum_index,
                     top->sum_bank, (unsigned long long)top->lane_sum);
        cycles++;
    }
    top->final();
    std::fclose(in);
    std::fclose(out);
    std::fprintf(stderr, "tb_lane: %ld cycles\n", cycles);
    return cycles > 0 ? 0 : 1;
}
