//==============================================================================
// derotator_equivalence.cpp
// Every symbol at every phase index, clock by clock
//==============================================================================

// Each clock takes the next phase index, so that the pipeline's constants
// change every cycle. Over 4 B 2^20 clocks each polarization sees every
// 20-bit symbol at every index. Quadrant, valid bits, reset and the unused
// high index bits come from a xorshift generator.

#include "Vderotator_equivalence.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>

int main(int argc, char **argv) {
  if (argc != 2) {
    fprintf(stderr, "usage: %s PHASES\n", argv[0]);
    return 2;
  }
  const uint32_t phases  = atoi(argv[1]);
  const uint32_t indices = 4 * phases;
  uint32_t index_bits = 0;
  while ((1u << index_bits) < indices) index_bits++;

  Vderotator_equivalence top;
  uint64_t state = 0x9E3779B97F4A7C15ull;
  uint64_t differing = 0;
  const uint64_t clocks = (uint64_t)indices << 20;

  for (uint64_t clock = 0; clock < clocks + 16; clock++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;

    const uint32_t pair  = (clock / indices) & 0xFFFFF;
    uint32_t       index = clock % indices;
    if ((state & 7) == 0 && index + (1u << index_bits) < 128) index += 1u << index_bits;

    top.symbol_x      = pair;
    top.symbol_y      = pair ^ 0x80000;
    top.phase_index   = index;
    top.quadrant      = (state >> 12) & 3;
    top.symbol_valid  = (state >> 14) & 1;
    top.request_valid = (state >> 15) & 1;
    top.reset         = clock < 4 || ((state >> 16) & 0x3FF) == 0;

    top.clk = 0;
    top.eval();
    if (clock > 8 && top.differ) {
      if (differing < 10) printf("outputs differ at clock %llu\n", (unsigned long long)clock);
      differing++;
    }
    top.clk = 1;
    top.eval();
  }

  printf("PHASES %u  clocks %llu  differing %llu  %s\n", phases, (unsigned long long)clocks + 16,
         (unsigned long long)differing, differing ? "FAIL" : "PASS");
  return differing != 0;
}
