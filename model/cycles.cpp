// Cycle estimate of one pass: shared stream, engine buffers, bucket and history bank conflicts
#include <algorithm>
#include <deque>

#include "kwle_model.h"

namespace kwle {

namespace {

struct PendingWrite {
  int bucket;
  int64_t earliest;
  int64_t deadline;
};

// Sequential history read stream with a two-word prefetch register
struct Stream {
  bool active = false;
  int distance = 0;
  int64_t next_word = 0;
};

class EngineCycles {
 public:
  EngineCycles(const Band &band, const EngineResult &result, int width, const CycleOptions &options)
      : trace_(result.trace), count_(band.pixels()), width_(width), options_(options),
        inflight_(1024, 0), ways_(options.ways) {}

  bool finished() const { return next_ >= count_; }
  int64_t next_pixel() const { return next_; }

  // One cycle; returns true when the pixel completed the last one of its beat
  bool cycle(int64_t t, int64_t available, BandCycles &stats) {
    bool bucket_used[4] = {false, false, false, false};
    bool history_used[4] = {false, false, false, false};
    bool beat_freed = false;

    if (t >= options_.clear_cycles && next_ < count_) {
      if (available > next_) {
        const bool done = attempt(t, bucket_used, history_used, stats);
        if (done) {
          ++next_;
          attempted_ = false;
          if ((next_ & 7) == 0 || next_ == count_) beat_freed = true;
          if (next_ == count_) stats.busy_until = t;
        }
      } else {
        ++stats.starved;
      }
    }

    // Bucket write-backs in free cycles of their bank
    for (int bank = 0; bank < 4; ++bank) {
      if (bucket_used[bank] || pending_[bank].empty()) continue;
      if (pending_[bank].front().earliest > t) continue;
      retire(bank);
    }

    // Prefetches in free history cycles
    if (options_.model_history) prefetch(history_used);
    return beat_freed;
  }

 private:
  void retire(int bank) {
    inflight_[pending_[bank].front().bucket] -= 1;
    pending_[bank].pop_front();
  }

  int64_t word_of(int64_t pixel, int distance) const { return (pixel - distance) >> 1; }

  bool stream_used(int distance) const { return distance > options_.history_window; }

  bool attempt(int64_t t, bool *bucket_used, bool *history_used, BandCycles &stats) {
    const PixelTrace &tr = trace_[next_];
    const int64_t i = next_;
    if (!attempted_) {
      attempted_ = true;
      bucket_done_ = tr.bucket < 0;
      write_done_ = false;
      for (int s = 0; s < 5; ++s) demand_done_[s] = true;
      setup_streams(i, tr);
    }

    // Bucket read, bypass or conflict
    bool bucket_ok = true;
    if (!bucket_done_) {
      const int bucket = tr.bucket;
      const int bank = bucket & 3;
      if (inflight_[bucket] > 0) {
        bucket_done_ = true;
      } else if (!pending_[bank].empty() && pending_[bank].front().deadline <= t) {
        retire(bank);
        bucket_used[bank] = true;
        bucket_ok = false;
      } else {
        bucket_used[bank] = true;
        bucket_done_ = true;
      }
      if (bucket_done_) {
        pending_[bank].push_back({bucket, t + options_.write_earliest, t + options_.write_latest});
        inflight_[bucket] += 1;
      }
    }

    // History write, then the reads this pixel cannot do without
    bool history_ok = true;
    if (options_.model_history) {
      const int64_t written = i - options_.history_window;
      if (!write_done_) {
        write_done_ = true;
        if (written >= 1 && (written & 1)) history_used[(written >> 1) & 3] = true;
      }
      for (int s = 0; s < 5; ++s) {
        if (demand_done_[s]) continue;
        const int bank = word_of(i, streams_[s].distance) & 3;
        if (history_used[bank]) {
          history_ok = false;
          continue;
        }
        history_used[bank] = true;
        demand_done_[s] = true;
        streams_[s].next_word = word_of(i, streams_[s].distance) + 1;
      }
    }

    if (bucket_ok && history_ok) return true;
    if (!bucket_ok) {
      ++stats.bucket_stalls;
    } else {
      ++stats.history_stalls;
    }
    return false;
  }

  // Slot 1 is the row above, slots 2.. the ways
  void setup_streams(int64_t i, const PixelTrace &tr) {
    if (!options_.model_history) return;
    Stream &above = streams_[0];
    above.active = width_ <= i && stream_used(width_);
    above.distance = width_;
    for (int k = 0; k < ways_ && k < 4; ++k) {
      Stream &way = streams_[1 + k];
      const int distance = tr.way_distance[k];
      if (tr.way_mode[k] == 1) {
        way.active = stream_used(distance);
        way.distance = distance;
        way.next_word = word_of(i, distance);
      } else if (tr.way_mode[k] == 2) {
        way.active = stream_used(distance);
      } else {
        way.active = false;
      }
    }
    for (int s = 0; s < 5; ++s) {
      const Stream &stream = streams_[s];
      demand_done_[s] = !stream.active || stream.next_word > word_of(i, stream.distance);
    }
  }

  void prefetch(bool *history_used) {
    const int64_t i = next_;
    for (;;) {
      int chosen = -1;
      int64_t fewest = 2;
      for (int s = 0; s < 5; ++s) {
        const Stream &stream = streams_[s];
        if (!stream.active) continue;
        const int64_t held = stream.next_word - word_of(i, stream.distance);
        if (held >= 2 || held < 0) continue;
        if (history_used[stream.next_word & 3]) continue;
        if (held < fewest) {
          fewest = held;
          chosen = s;
        }
      }
      if (chosen < 0) return;
      history_used[streams_[chosen].next_word & 3] = true;
      streams_[chosen].next_word += 1;
    }
  }

  const std::vector<PixelTrace> &trace_;
  int64_t count_;
  int width_;
  const CycleOptions &options_;
  std::vector<int> inflight_;
  std::deque<PendingWrite> pending_[4];
  Stream streams_[5];
  bool demand_done_[5] = {true, true, true, true, true};
  bool attempted_ = false;
  bool bucket_done_ = false;
  bool write_done_ = false;
  int64_t next_ = 0;
  int ways_;
};

}  // namespace

PassCycles estimate_pass(const std::vector<Band> &bands, const std::vector<EngineResult> &results,
                         int width, const CycleOptions &options) {
  PassCycles pass;

  // Beat order: one beat a band in turn, ended bands skipped
  std::vector<int> order;
  std::array<int64_t, kBands> beats{};
  for (int b = 0; b < kBands; ++b) beats[b] = bands[b].pixels() / 8;
  for (std::array<int64_t, kBands> sent{};;) {
    bool any = false;
    for (int b = 0; b < kBands; ++b) {
      if (sent[b] < beats[b]) {
        order.push_back(b);
        ++sent[b];
        any = true;
      }
    }
    if (!any) break;
  }

  std::vector<EngineCycles> engines;
  engines.reserve(kBands);
  for (int b = 0; b < kBands; ++b) engines.emplace_back(bands[b], results[b], width, options);

  std::array<int, kBands> credits;
  credits.fill(options.buffer_beats);
  std::array<int64_t, kBands> arrived{};
  std::deque<std::pair<int64_t, int>> beat_events;    // arrival cycle, band
  std::deque<std::pair<int64_t, int>> credit_events;  // return cycle, band
  size_t head = 0;

  for (int64_t t = 0;; ++t) {
    while (!credit_events.empty() && credit_events.front().first <= t) {
      credits[credit_events.front().second] += 1;
      credit_events.pop_front();
    }
    while (!beat_events.empty() && beat_events.front().first <= t) {
      arrived[beat_events.front().second] += 1;
      beat_events.pop_front();
    }

    // Stream
    if (head < order.size()) {
      const int b = order[head];
      if (credits[b] > 0) {
        credits[b] -= 1;
        beat_events.emplace_back(t + options.beat_latency, b);
        if (pass.first_beat < 0) pass.first_beat = t;
        pass.last_beat = t;
        pass.stream_pixels += 8;
        ++head;
      } else {
        ++pass.blocked;
      }
    }

    // Engines
    bool all_done = head >= order.size();
    for (int b = 0; b < kBands; ++b) {
      if (engines[b].finished()) continue;
      all_done = false;
      if (engines[b].cycle(t, arrived[b] * 8, pass.band[b])) {
        credit_events.emplace_back(t + options.credit_latency, b);
      }
    }
    if (all_done) {
      pass.end = t;
      break;
    }
  }
  for (int b = 0; b < kBands; ++b) pass.band[b].pixels = bands[b].pixels();
  return pass;
}

}  // namespace kwle
