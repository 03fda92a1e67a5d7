// Band geometry and the engine algorithm
#include <algorithm>
#include <stdexcept>

#include "kwle_model.h"
#include "tables.h"

namespace kwle {

Histograms::Histograms() {
  for (int t = 0; t < 5; ++t) table[t].assign(256, 0);
  table[5].assign(128, 0);
}

int64_t Band::band_start() const {
  if (rows == 0) return 0;
  return static_cast<int64_t>(stream.size()) / (priming_rows + rows) * priming_rows;
}

std::vector<Band> split_bands(const Image &image) {
  const int width = image.width;
  const int height = image.height;
  std::vector<Band> bands(kBands);
  for (int b = 0; b < kBands; ++b) {
    Band &band = bands[b];
    const int first = b * height / kBands;
    const int next = (b + 1) * height / kBands;
    band.first_row = first;
    band.rows = next - first;
    if (band.rows == 0) continue;
    band.priming_rows = std::min((2048 + width - 1) / width, first);
    const int top = first - band.priming_rows;
    band.stream.assign(image.pixels.begin() + static_cast<int64_t>(top) * width,
                       image.pixels.begin() + static_cast<int64_t>(next) * width);
  }
  return bands;
}

int prefix_of(int value, int *extra_bits, int *extra_value) {
  if (value <= 4) {
    *extra_bits = 0;
    *extra_value = 0;
    return value - 1;
  }
  const int x = value - 1;
  int h = 31 - __builtin_clz(static_cast<unsigned>(x));
  const int s = (x >> (h - 1)) & 1;
  *extra_bits = h - 1;
  *extra_value = x & ((1 << (h - 1)) - 1);
  return 2 * h + s;
}

int extra_bits_of_prefix(int prefix) { return prefix < 4 ? 0 : (prefix - 2) >> 1; }

int plane_code(int width, int distance) {
  const int y = distance / width;
  const int x = distance - y * width;
  if (y < 8 && x <= 8) return kPlaneInverse[y * 16 + 8 - x] + 1;
  if (y < 7 && x > width - 8) return kPlaneInverse[(y + 1) * 16 + 8 + (width - x)] + 1;
  return distance + 120;
}

namespace {

uint32_t rotate_left(uint32_t value, int amount) {
  return (value << amount) | (value >> (32 - amount));
}

struct Slot {
  int distance = 0;
  int run = 0;
};

class Chooser {
 public:
  Chooser(const std::vector<uint32_t> &stream, const std::vector<uint8_t> &hit,
          const std::vector<uint8_t> &key, int64_t band_start, EngineResult &result)
      : stream_(stream), hit_(hit), key_(key), pend_(band_start), result_(result) {}

  void step(int64_t i, const std::vector<Slot> &slots) {
    const int64_t n = i - pend_;
    if (n == 0) {
      const int s = best(slots, 1);
      if (s >= 0) {
        record(slots, s);
        deferred_ = false;
      } else {
        emit_single(i);
        pend_ = i + 1;
      }
      return;
    }
    int s = best(slots, n + 1);
    if (s >= 0) {
      record(slots, s);
      if (n + 1 == kMaxLength) {
        emit_copy(kMaxLength);
        pend_ = i + 1;
      }
      return;
    }
    s = best(slots, n);
    if (!deferred_ && s >= 0) {
      emit_single(pend_);
      pend_ += 1;
      deferred_ = true;
      record(slots, s);
      return;
    }
    emit_copy(static_cast<int>(n));
    pend_ = i;
    step(i, slots);
  }

  void finish(int64_t count) {
    if (pend_ <= count - 1) emit_copy(static_cast<int>(count - pend_));
  }

 private:
  static int best(const std::vector<Slot> &slots, int64_t n) {
    for (size_t s = 0; s < slots.size(); ++s) {
      if (slots[s].run >= n) return static_cast<int>(s);
    }
    return -1;
  }

  void record(const std::vector<Slot> &slots, int s) { distance_ = slots[s].distance; }

  void emit_single(int64_t i) {
    Histograms &h = result_.histograms;
    if (hit_[i]) {
      result_.tokens.push_back({kCache, 0, 0, key_[i]});
      h.table[4][24 + key_[i]] += 1;
      return;
    }
    const uint32_t argb = stream_[i];
    result_.tokens.push_back({kLiteral, 0, 0, argb});
    h.table[0][(argb >> 8) & 0xff] += 1;
    h.table[1][(argb >> 16) & 0xff] += 1;
    h.table[2][argb & 0xff] += 1;
    h.table[3][argb >> 24] += 1;
  }

  void emit_copy(int length) {
    if (distance_ < 1 || distance_ > 2048) throw std::logic_error("copy without a distance");
    result_.tokens.push_back({kCopy, static_cast<uint16_t>(length), static_cast<uint16_t>(distance_), 0});
    int bits, value;
    result_.histograms.table[4][prefix_of(length, &bits, &value)] += 1;
    result_.histograms.table[5][prefix_of(plane_code(width_, distance_), &bits, &value)] += 1;
  }

 public:
  int width_ = 0;

 private:
  const std::vector<uint32_t> &stream_;
  const std::vector<uint8_t> &hit_;
  const std::vector<uint8_t> &key_;
  int64_t pend_;
  bool deferred_ = false;
  int distance_ = 0;
  EngineResult &result_;
};

}  // namespace

EngineResult run_engine(const Band &band, int width, int ways, const FrontRules &rules) {
  EngineResult result;
  const std::vector<uint32_t> &q = band.stream;
  const int64_t count = band.pixels();
  if (count == 0) return result;
  const int64_t band_start = band.band_start();

  // Colour cache shadow
  std::vector<uint8_t> hit(count), key(count);
  std::array<uint32_t, 128> cache{};
  std::array<uint8_t, 128> valid{};
  for (int64_t i = 0; i < count; ++i) {
    const uint32_t k = (0x1e35a7bdu * q[i]) >> 25;
    key[i] = static_cast<uint8_t>(k);
    hit[i] = valid[k] && cache[k] == q[i];
    cache[k] = q[i];
    valid[k] = 1;
  }

  std::vector<std::array<uint16_t, 4>> buckets(1024);
  for (auto &bucket : buckets) bucket.fill(0);
  std::vector<Slot> slots(2 + ways);
  slots[0].distance = 1;
  slots[1].distance = width;
  std::vector<int> longest_run(count, 0);
  const bool slot_history = rules.drop_same > 1 || rules.prefer_free;
  std::vector<std::array<Slot, 4>> way_history(slot_history ? count : 0);
  result.trace.resize(count);
  Chooser chooser(q, hit, key, band_start, result);
  chooser.width_ = width;

  for (int64_t i = 0; i < count; ++i) {
    PixelTrace &trace = result.trace[i];
    trace = PixelTrace{};

    // Bucket read and write-back, left out while a run judged skip_lag pixels back is long
    std::array<uint16_t, 4> entries{};
    int tag = -1;
    trace.bucket = -1;
    const bool skipped = rules.skip_run > 0 && i >= rules.skip_lag &&
                         longest_run[i - rules.skip_lag] >= rules.skip_run;
    if (i < count - 1 && !skipped) {
      const uint32_t x = q[i] ^ rotate_left(q[i + 1], 7);
      const uint32_t f = x ^ (x >> 11) ^ (x >> 21);
      const int bucket = f & 0x3ff;
      tag = (f >> 10) & 0xf;
      trace.bucket = static_cast<int16_t>(bucket);
      entries = buckets[bucket];
      std::array<uint16_t, 4> updated{};
      updated[0] = static_cast<uint16_t>((tag << 12) | (i & 0xfff));
      for (int k = 1; k < ways; ++k) updated[k] = entries[k - 1];
      buckets[bucket] = updated;
    }

    // Cap on far candidates, wider while the run judged widen_lag pixels back is of middle length
    int far_cap = rules.far_candidates;
    if (rules.widen_run > 0 && i >= rules.widen_lag) {
      const int judged = longest_run[i - rules.widen_lag];
      if (judged >= rules.widen_run && (rules.narrow_run == 0 || judged < rules.narrow_run)) {
        far_cap = rules.widen_candidates;
      }
    }

    // Ways' distances and runs as the candidate stage sees them
    const std::array<Slot, 4> *seen = nullptr;
    if (slot_history && i >= rules.same_lag) seen = &way_history[i - rules.same_lag];

    // Candidates of every entry, whether or not its way takes one
    std::array<int, 4> candidate_distance{};
    uint8_t far = 0;
    for (int k = 0; k < ways; ++k) {
      const int position = entries[k] & 0xfff;
      const int distance = static_cast<int>(((i & 0xfff) - position) & 0xfff);
      candidate_distance[k] = distance;
      trace.entry_position[k] = static_cast<uint16_t>(position);
      bool enabled = tag >= 0 && (entries[k] >> 12) == tag && distance >= 1 && distance <= 2048 && distance <= i;
      if (enabled && distance > 8) {
        bool same = (rules.drop_same & 1) && distance == width;
        for (int j = 0; seen && (rules.drop_same & 2) && j < ways; ++j) {
          same = same || ((*seen)[j].run > 0 && (*seen)[j].distance == distance);
        }
        if (same) {
          enabled = false;
        } else {
          far |= 1 << k;
        }
      }
      if (enabled) trace.candidate |= 1 << k;
      if (distance <= 8) trace.near |= 1 << k;
    }

    // Far cap, lowest entry first, or ways free at the judged pixel first and then the others
    uint8_t free_ways = 0;
    for (int k = 0; k < ways; ++k) {
      if (rules.prefer_free && seen && (*seen)[k].run == 0) free_ways |= 1 << k;
    }
    int far_kept = 0;
    for (int pass = 0; pass < 2; ++pass) {
      for (int k = 0; k < ways; ++k) {
        if (!((far >> k) & 1) || ((free_ways >> k) & 1) == pass) continue;
        if (far_kept < far_cap) {
          ++far_kept;
        } else {
          trace.candidate &= ~(1 << k);
        }
      }
    }
    trace.fetch = trace.candidate & ~trace.near;

    // Ways whose run has ended take at most new_streams far candidates, lowest entry first
    int far_taken = 0;
    for (int k = 0; k < ways; ++k) {
      if (slots[2 + k].run != 0 || !((trace.fetch >> k) & 1)) continue;
      if (far_taken < rules.new_streams) {
        ++far_taken;
      } else {
        trace.candidate &= ~(1 << k);
      }
    }

    // Comparators
    int longest = 0;
    for (int s = 0; s < 2 + ways; ++s) {
      Slot &slot = slots[s];
      bool enabled;
      if (s < 2) {
        enabled = slot.distance <= i;
      } else if (slot.run == 0) {
        const int k = s - 2;
        trace.take |= 1 << k;
        slot.distance = candidate_distance[k];
        enabled = (trace.candidate >> k) & 1;
      } else {
        enabled = true;
      }
      const bool match = enabled && q[i] == q[i - slot.distance];
      slot.run = match ? std::min(slot.run + 1, kMaxLength) : 0;
      if (s >= 2 && match) trace.match |= 1 << (s - 2);
      longest = std::max(longest, slot.run);
    }
    longest_run[i] = longest;
    if (slot_history) {
      for (int k = 0; k < ways; ++k) way_history[i][k] = slots[2 + k];
    }

    if (i >= band_start) chooser.step(i, slots);
  }
  chooser.finish(count);
  return result;
}

}  // namespace kwle
