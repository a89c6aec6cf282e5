// -----------------------------------------------------------------------------
// tb_fft1024.cpp  Cycle driver for the transform unit test
// -----------------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vfft1024.h"
#include "verilated.h"

// Stimulus lines hold "pos re im" for one cycle. Each cycle prints
// "out_pos out_re out_im" after the rising edge.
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
    auto top = std::make_unique<Vfft1024>(context.get());

    long pos, re, im;
    long cycles = 0;
    top->clk = 0;
    top->eval();
    while (std::fscanf(in, "%ld %ld %ld", &pos, &re, &im) == 3) {
        top->in_pos = pos;
        top->in_re = re & 0x3ffff;
        top->in_im = im & 0x3ffff;
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        long out_re = top->out_re;
        long out_im = top->out_im;
        if (out_re & 0x20000) out_re -= 0x40000;
        if (out_im & 0x20000) out_im -= 0x40000;
        std::fprintf(out, "%d %ld %ld\n", top->out_pos, out_re, out_im);
        cycles++;
    }
    top->final();
    std::fclose(in);
    std::fclose(out);
    std::fprintf(stderr, "tb_fft1024: %ld cycles\n", cycles);
    return cycles > 0 ? 0 : 1;
}
