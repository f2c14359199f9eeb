#include <cstdint>
#include <cstdio>
#include <vector>

#include "Vscale_equiv.h"
#include "verilated.h"

namespace {

// cycles from the sum to the result, and from the sum to the cycle in which
// each element reads the offset
constexpr int kReferenceLatency = 8;
constexpr int kReferenceOffsetDelay = 6;
constexpr int kElementLatency = 4;
constexpr int kElementOffsetDelay = 3;

constexpr int64_t kSums = int64_t(1) << 23;
constexpr int kFactors = 8;
constexpr int kOffsets = 512;
constexpr int kMismatchesShown = 10;

// the mantissas of hru_scale's table
constexpr uint16_t kFactorTable[kFactors] = {
  0x8000, 0xb505, 0x93cd, 0xd106, 0xe4f9, 0xa1e9, 0xc185, 0x88d6
};

struct Case {
  int32_t sum;
  int factor;
  int offset;
};

// The factor turns every cycle, and over the eight passes each sum meets
// every factor once; the offset steps by 7, so each offset meets 2^17 cases.
Case sweep_case(int64_t index) {
  int64_t bits = index % kSums;
  int64_t pass = index / kSums;
  int32_t sum = int32_t(bits ^ (kSums / 2)) - int32_t(kSums / 2);
  return {sum, int((bits + pass) % kFactors), int((index * 7) % kOffsets)};
}

std::vector<int32_t> offset_sums() {
  std::vector<int32_t> sums = {0, 1, -1, -(1 << 22), (1 << 22) - 1};
  for (int bit = 1; bit < 22; bit++) {
    for (int32_t near : {-1, 0, 1}) {
      sums.push_back((1 << bit) + near);
      sums.push_back(-(1 << bit) + near);
    }
  }
  uint64_t state = 0x2545f4914f6cdd1dULL;
  while (sums.size() < 4096) {
    state = state * 6364136223846793005ULL + 1442695040888963407ULL;
    sums.push_back(int32_t(state >> 41) - (1 << 22));
  }
  return sums;
}

// The released element forms the magnitude in 22 bits, so a sum of -2^22
// becomes 0 there, not flagged as zero, with its exponent 22 below the offset.
uint16_t expected(int32_t sum, uint16_t factor, int offset) {
  if (sum == 0) {
    return 0;
  }
  uint16_t sign = sum < 0 ? 0x8000 : 0;
  uint64_t magnitude = uint64_t(sum < 0 ? -int64_t(sum) : sum) & 0x3fffff;
  uint64_t product = magnitude * factor;
  int lead = 15;
  while (lead < 37 && (product >> (lead + 1)) != 0) {
    lead++;
  }
  uint64_t kept = product >> (lead - 7);
  uint64_t rest = product & ((uint64_t(1) << (lead - 7)) - 1);
  uint64_t half = uint64_t(1) << (lead - 8);
  if (rest > half || (rest == half && (kept & 1))) {
    kept++;
  }
  if (kept == 256) {
    kept = 128;
    lead++;
  }
  int exponent = offset + lead - 37;
  if (exponent >= 255) {
    return sign | 0x7f80;
  }
  if (exponent <= 0) {
    return sign;
  }
  return sign | uint16_t(exponent << 7) | uint16_t(kept & 127);
}

struct Tally {
  int64_t compared = 0;
  int64_t mismatches = 0;
  int64_t off_rule = 0;
};

template <typename Source>
Tally run(Vscale_equiv& top, int64_t count, Source source, const char* name) {
  Tally tally;
  std::vector<uint16_t> element_results(kReferenceLatency);
  int64_t cycles = count + kReferenceLatency;

  for (int64_t cycle = 0; cycle < cycles; cycle++) {
    Case now = cycle < count ? source(cycle) : Case{0, 0, 0};
    top.sum = uint32_t(now.sum) & 0x7fffff;
    top.factor = kFactorTable[now.factor];

    int64_t reference_case = cycle - kReferenceOffsetDelay;
    top.reference_offset = reference_case >= 0 && reference_case < count ? source(reference_case).offset : 0;
    int64_t element_case = cycle - kElementOffsetDelay;
    top.element_offset = element_case >= 0 && element_case < count ? source(element_case).offset : 0;

    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();

    int64_t element_done = cycle - (kElementLatency - 1);
    if (element_done >= 0 && element_done < count) {
      element_results[element_done % kReferenceLatency] = top.element_result;
    }
    int64_t done = cycle - (kReferenceLatency - 1);
    if (done < 0 || done >= count) {
      continue;
    }
    Case checked = source(done);
    uint16_t reference = top.reference_result;
    uint16_t element = element_results[done % kReferenceLatency];
    tally.compared++;
    if (reference != expected(checked.sum, kFactorTable[checked.factor], checked.offset)) {
      tally.off_rule++;
    }
    if (reference != element) {
      if (tally.mismatches < kMismatchesShown) {
        std::printf("MISMATCH %s sum %d factor %04x offset %d: reference %04x, element %04x\n", name,
                    checked.sum, kFactorTable[checked.factor], checked.offset, reference, element);
      }
      tally.mismatches++;
    }
  }
  std::printf("%s: %lld cases compared, %lld mismatches, %lld reference results off the rule\n", name,
              (long long)tally.compared, (long long)tally.mismatches, (long long)tally.off_rule);
  return tally;
}

}  // namespace

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vscale_equiv top(&context);

  Tally sweep = run(top, kSums * kFactors, sweep_case, "sweep");

  std::vector<int32_t> sums = offset_sums();
  int64_t offset_count = int64_t(sums.size()) * kFactors * kOffsets;
  auto offset_case = [&sums](int64_t index) {
    return Case{sums[index / (kFactors * kOffsets)], int(index / kOffsets % kFactors), int(index % kOffsets)};
  };
  Tally offsets = run(top, offset_count, offset_case, "offsets");

  top.final();

  bool pass = true;
  if (sweep.compared != kSums * kFactors) {
    std::printf("the sweep compared %lld cases, not %lld\n", (long long)sweep.compared,
                (long long)(kSums * kFactors));
    pass = false;
  }
  if (offsets.compared != offset_count) {
    std::printf("the offset pass compared %lld cases, not %lld\n", (long long)offsets.compared,
                (long long)offset_count);
    pass = false;
  }
  // A reference off the rule means the harness drives it wrongly, and a
  // match with the element would then prove nothing.
  if (sweep.off_rule + offsets.off_rule != 0) {
    std::printf("the reference disagrees with the rule, so the harness is wrong\n");
    pass = false;
  }
  int64_t mismatches = sweep.mismatches + offsets.mismatches;
  if (mismatches != 0) {
    pass = false;
  }
  std::printf("SCALE EQUIVALENCE %s: %lld cases compared, %lld mismatches\n", pass ? "PASS" : "FAIL",
              (long long)(sweep.compared + offsets.compared), (long long)mismatches);
  return pass ? 0 : 1;
}
