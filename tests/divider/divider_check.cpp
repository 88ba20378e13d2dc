// Checks vsb_divider against integer division, exhaustively at small widths and at the ends of the
// range and at random at 16 bits.
#include <cstdint>
#include <cstdio>
#include <random>
#include "Vvsb_divider.h"

static Vvsb_divider model;
static uint64_t errors = 0;
static uint64_t cases = 0;

static void tick() {
  model.clk = 1;
  model.eval();
  model.clk = 0;
  model.eval();
}

static void divide(uint64_t dividend, uint64_t divisor) {
  model.dividend = dividend;
  model.divisor = divisor;
  model.start = 1;
  tick();
  model.start = 0;
  int cycles = 0;
  while (!model.done) {
    tick();
    if (++cycles > 4 * WIDTH) {
      printf("%llu / %llu: no done after %d cycles\n", (unsigned long long)dividend,
             (unsigned long long)divisor, cycles);
      errors++;
      return;
    }
  }
  cases++;
  bool too_wide = divisor == 0 || dividend / divisor >= (1ull << WIDTH);
  if (too_wide) {
    if (!model.overflow && errors++ < 10)
      printf("%llu / %llu: overflow missed\n", (unsigned long long)dividend, (unsigned long long)divisor);
    return;
  }
  uint64_t quotient = dividend / divisor;
  uint64_t remainder = dividend % divisor;
  if (model.overflow || model.quotient != quotient || model.remainder != remainder) {
    if (errors++ < 10)
      printf("%llu / %llu: quotient %llu remainder %llu overflow %d, expected %llu %llu\n",
             (unsigned long long)dividend, (unsigned long long)divisor,
             (unsigned long long)model.quotient, (unsigned long long)model.remainder, model.overflow,
             (unsigned long long)quotient, (unsigned long long)remainder);
  }
}

int main() {
  const uint64_t top = 1ull << WIDTH;
  const uint64_t span = 1ull << (2 * WIDTH);

  model.clk = 0;
  model.rst_n = 0;
  model.start = 0;
  tick();
  tick();
  model.rst_n = 1;
  tick();

  if (WIDTH <= 6) {
    for (uint64_t dividend = 0; dividend < span; dividend++)
      for (uint64_t divisor = 0; divisor < top; divisor++)
        divide(dividend, divisor);
  } else {
    // Range ends: small and large divisors, the lowest and highest dividends, and the overflow edge
    const uint64_t divisors[] = {0, 1, 2, 3, top / 2 - 1, top / 2, top / 2 + 1, top - 2, top - 1};
    for (uint64_t divisor : divisors) {
      for (uint64_t dividend = 0; dividend < 4096; dividend++)
        divide(dividend, divisor);
      for (uint64_t dividend = span - 4096; dividend < span; dividend++)
        divide(dividend, divisor);
      for (int64_t offset = -2048; divisor && offset < 2048; offset++) {
        int64_t dividend = (int64_t)(divisor * top) + offset;
        if (dividend >= 0 && (uint64_t)dividend < span)
          divide(dividend, divisor);
      }
    }

    std::mt19937_64 random(1);
    for (int index = 0; index < 200000; index++) {
      uint64_t divisor = random() & (top - 1);
      uint64_t dividend = (index & 1) ? random() % (divisor ? divisor * top : 1) : random() & (span - 1);
      divide(dividend, divisor);
    }
  }

  printf("width %d: %llu divisions, %llu errors\n", WIDTH, (unsigned long long)cases,
         (unsigned long long)errors);
  return errors ? 1 : 0;
}
