#include "Vrbt_tile_multiplier.h"
#include "verilated.h"

#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <thread>
#include <vector>

// Every multiplier value is checked against every multiplicand value, so the
// check is complete for the 34 input bits of the unit.
static const uint32_t MULTIPLICAND_COUNT = 1u << 21;
static const uint32_t MULTIPLIER_COUNT = 1u << 13;

static std::atomic<uint32_t> next_multiplier(0);
static std::atomic<uint64_t> mismatches(0);
static std::atomic<uint64_t> checked(0);
static std::atomic<int> reported(0);

static void check_range() {
  auto context = std::make_unique<VerilatedContext>();
  auto unit = std::make_unique<Vrbt_tile_multiplier>(context.get());
  unit->load = 1;
  unit->clk = 0;
  unit->eval();

  for (uint32_t multiplier = next_multiplier++; multiplier < MULTIPLIER_COUNT; multiplier = next_multiplier++) {
    uint64_t local_mismatches = 0;
    unit->multiplier = multiplier;
    for (uint32_t multiplicand = 0; multiplicand < MULTIPLICAND_COUNT; multiplicand++) {
      unit->multiplicand = multiplicand;
      unit->clk = 1;
      unit->eval();
      unit->clk = 0;
      unit->eval();

      uint64_t expected = uint64_t(multiplicand) * uint64_t(multiplier);
      if (unit->product != expected) {
        if (reported.load() < 5 && reported++ < 5) {
          std::printf("MISMATCH multiplicand %u multiplier %u: product 0x%09llx, expected 0x%09llx\n",
                      multiplicand, multiplier, (unsigned long long)unit->product,
                      (unsigned long long)expected);
        }
        local_mismatches++;
      }
    }
    mismatches += local_mismatches;
    checked += MULTIPLICAND_COUNT;
  }
  unit->final();
}

int main(int argc, char **argv) {
  unsigned threads = argc > 1 ? unsigned(std::atoi(argv[1])) : 4;
  if (threads == 0) {
    threads = 1;
  }

  std::vector<std::thread> workers;
  for (unsigned index = 0; index < threads; index++) {
    workers.emplace_back(check_range);
  }
  for (auto &worker : workers) {
    worker.join();
  }

  uint64_t total = uint64_t(MULTIPLICAND_COUNT) * MULTIPLIER_COUNT;
  if (checked.load() != total) {
    std::printf("tile multiplier: FAIL, %llu of %llu products checked\n",
                (unsigned long long)checked.load(), (unsigned long long)total);
    return 1;
  }
  if (mismatches.load() != 0) {
    std::printf("tile multiplier: FAIL, %llu of %llu products differ from the plain product\n",
                (unsigned long long)mismatches.load(), (unsigned long long)total);
    return 1;
  }
  std::printf("tile multiplier: PASS, all %llu products equal the plain product\n", (unsigned long long)total);
  return 0;
}
