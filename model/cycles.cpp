// Cycle estimate of one pass: shared stream, engine buffers, and the engine front cycle for cycle
#include <algorithm>
#include <deque>
#include <sstream>
#include <stdexcept>

#include "kwle_model.h"

namespace kwle {

namespace {

constexpr int kStages = 12;  // in, h, b, c, d, e, l, g, k and three older pixels
constexpr int kIn = 0, kB = 2, kC = 3, kD = 4, kE = 5, kL = 6, kG = 7;
constexpr int kStreams = 5;  // row above, then ways 0 to 3
constexpr int kMaxWords = 4;

// History read request: the stream or way it serves and the word it asks for
enum RequestKind : uint8_t { kStream, kFirst, kSecond, kEarly };

struct Request {
  RequestKind kind;
  int owner;
  int word;
};

// The engine front of kwle_hash and kwle_history, one call a clock cycle. All front stages
// advance together, so stage s holds the pixel s places behind the input stage, or none.
class Front {
 public:
  Front(const EngineResult &result, int64_t count, int width, const CycleOptions &options)
      : trace_(result.trace), count_(count), width_(width), ways_(std::min(options.ways, 4)),
        model_history_(options.model_history), schedule_(options.schedule) {
    std::fill(stage_, stage_ + kStages, -1);
    const int words = schedule_.prefetch_words;
    position_[0] = (0 - width_) & 0xfff;
    active_[0] = width_ > 8;
    // The row above prefetches its first words while the buckets clear
    for (int w = 0; w < words; ++w) held_[0][w] = true;
    for (int k = 0; k < 4; ++k) take_[k] = true;
  }

  bool finished() const { return finished_; }
  int64_t taken() const { return next_; }

  // One cycle; ready says a pixel waits in the input buffer. Returns true when a pixel was taken.
  bool cycle(int64_t t, bool ready, BandCycles &stats) {
    const bool feed = next_ >= count_ || ready;
    const bool advance = feed && !stall_q_;
    if (feed && stall_q_) {
      if (bucket_q_) {
        ++stats.bucket_stalls;
      } else {
        ++stats.history_stalls;
      }
    }
    if (!feed) ++stats.starved;

    const bool bucket_stall = hash_cycle(advance);
    const bool history_stall = model_history_ && history_cycle(advance);
    stall_q_ = bucket_stall || history_stall;
    bucket_q_ = bucket_stall;

    bool took = false;
    if (advance) {
      if (stage_[kG] == count_ - 1) {
        finished_ = true;
        stats.busy_until = t;
      }
      for (int s = kStages - 1; s > 0; --s) stage_[s] = stage_[s - 1];
      stage_[kIn] = -1;
      if (next_ < count_) {
        stage_[kIn] = next_++;
        took = true;
      }
    }
    return took;
  }

 private:
  bool valid(int s) const { return stage_[s] >= 0; }
  bool hashed(int s) const { return valid(s) && trace_[stage_[s]].bucket >= 0; }
  int bucket(int s) const { return trace_[stage_[s]].bucket; }

  // Bucket read, write-backs, bypass and the stall one cycle ahead
  bool hash_cycle(bool advance) {
    int bypass = 0;
    if (hashed(kB)) {
      for (int j = 1; j <= schedule_.bypass_depth; ++j) {
        if (hashed(kB + j) && bucket(kB + j) == bucket(kB)) {
          bypass = j;
          break;
        }
      }
    }

    const bool read_now = advance && hashed(kC) && c_bypass_ == 0;
    const int read_bank = read_now ? bucket(kC) & 3 : -1;
    bool wrote_e = false, wrote_l = false, wrote_g = false;
    for (int bank = 0; bank < 4; ++bank) {
      if (bank == read_bank) continue;
      if (g_pending_ && (bucket(kG) & 3) == bank) {
        wrote_g = true;
      } else if (l_pending_ && (bucket(kL) & 3) == bank) {
        wrote_l = true;
      } else if (e_pending_ && (bucket(kE) & 3) == bank) {
        wrote_e = true;
      }
    }

    const bool stall = advance && hashed(kB) && bypass == 0 && l_pending_ && !wrote_l &&
                       (bucket(kL) & 3) == (bucket(kB) & 3);

    if (advance) {
      const bool e_next = hashed(kD) && !d_superseded_ && bypass != 2;
      const bool l_next = e_pending_ && !wrote_e && bypass != 3;
      const bool g_next = l_pending_ && !wrote_l && bypass != 4;
      d_superseded_ = bypass == 1;
      e_pending_ = e_next;
      l_pending_ = l_next;
      g_pending_ = g_next;
      c_bypass_ = bypass;
    } else {
      e_pending_ = e_pending_ && !wrote_e;
      l_pending_ = l_pending_ && !wrote_l;
      g_pending_ = g_pending_ && !wrote_g;
    }
    return stall;
  }

  int bank_of(int word) const {
    int bank = 0;
    for (int j = 0; j < 5; ++j) {
      if ((schedule_.history_fold >> j) & 1) bank ^= (word >> (2 * j)) & 3;
    }
    if (__builtin_parity(word & schedule_.history_fold_high)) bank ^= 2;
    return bank;
  }

  static int word_of(int position) { return (position >> 1) & 0x3ff; }
  int slot_of(int word) const { return word % schedule_.prefetch_words; }

  // History requests, bank arbitration, stream state and the stall one cycle ahead
  bool history_cycle(bool advance) {
    const int words = schedule_.prefetch_words;
    const int l = stage_[kL];
    const int g = stage_[kG];
    const bool l_valid = l >= 0;
    const bool g_valid = g >= 0;
    const bool leave = advance && g_valid;
    const int l_position = l_valid ? l & 0xfff : 0;
    const bool l_far = l >= 2048;
    const int g_position = g_valid ? g & 0xfff : 0;
    const bool g_far = g >= 2048;

    // A way that takes a candidate needs its first word; the history reads every far candidate
    bool fetch[4] = {}, start[4] = {}, next_take[4] = {};
    int candidate[4] = {};
    for (int k = 0; k < ways_; ++k) {
      if (l_valid) {
        const PixelTrace &tr = trace_[l];
        fetch[k] = (tr.fetch >> k) & 1;
        start[k] = ((tr.candidate >> k) & 1) && !((tr.near >> k) & 1);
        candidate[k] = tr.entry_position[k];
      }
      next_take[k] = !(g_valid && ((trace_[g].match >> k) & 1));
    }
    const int streams = 1 + ways_;

    // Each stream asks for the first word it lacks among the words it may hold
    bool request[kStreams] = {}, urgent[kStreams] = {}, soon[kStreams] = {};
    int target[kStreams] = {}, request_word[kStreams] = {};
    bool present[kStreams][kMaxWords];
    for (int s = 0; s < streams; ++s) {
      for (int w = 0; w < words; ++w) present[s][w] = held_[s][w] || arriving_[s][w];
      const int word = word_of(position_[s]);
      int lacking = -1;
      for (int j = 0; j < words; ++j) {
        if (!present[s][slot_of((word + j) & 0x3ff)]) {
          lacking = j;
          break;
        }
      }
      urgent[s] = lacking == 0;
      soon[s] = urgent[s] || (lacking == 1 && (position_[s] & 1));
      request[s] = active_[s] && lacking >= 0;
      request_word[s] = (word + std::max(lacking, 0)) & 0x3ff;
      target[s] = slot_of(request_word[s]);
    }

    bool first_request[4] = {}, second_request[4] = {};
    for (int k = 0; k < ways_; ++k) {
      first_request[k] = advance && l_valid && fetch[k] && !early_l_[k];
      second_request[k] = advance && l_valid && fetch[k] && (candidate[k] & 1);
    }

    // Early first words: the lowest far candidates of the pixel at the candidate stage
    const int e = stage_[kE];
    bool early_request[4] = {};
    if (e >= 0) {
      int kept = 0;
      for (int k = 0; k < ways_ && kept < schedule_.early_words; ++k) {
        if (!((trace_[e].fetch >> k) & 1)) continue;
        ++kept;
        early_request[k] = !early_e_[k];
      }
    }

    // Requests in the schedule's order of groups
    std::vector<Request> requests;
    requests.reserve(3 * kStreams + 4 * 4);
    for (char group : schedule_.order) {
      for (int s = 0; s < streams; ++s) {
        if (!request[s]) continue;
        if ((group == 'U' && urgent[s]) || (group == 'S' && soon[s] && !urgent[s]) || (group == 'P' && !soon[s])) {
          requests.push_back({kStream, s, request_word[s]});
        }
      }
      for (int k = 0; k < ways_; ++k) {
        const int first = word_of(candidate[k]);
        if ((group == 'T' && first_request[k] && take_[k]) || (group == 'C' && first_request[k] && !take_[k])) {
          requests.push_back({kFirst, k, first});
        }
        if ((group == 'D' && second_request[k] && take_[k]) || (group == 'E' && second_request[k] && !take_[k])) {
          requests.push_back({kSecond, k, (first + 1) & 0x3ff});
        }
        if (group == 'A' && early_request[k]) requests.push_back({kEarly, k, word_of(trace_[e].entry_position[k])});
      }
    }

    // Each bank serves its first request and every other request for the same word
    int writing = write_pending_ ? bank_of(write_word_) : -1;
    int winner[4] = {-1, -1, -1, -1};
    for (const Request &r : requests) {
      const int bank = bank_of(r.word);
      if (winner[bank] < 0) winner[bank] = r.word;
    }
    bool stream_grant[kStreams] = {}, candidate_grant[4] = {}, second_grant[4] = {}, early_grant[4] = {};
    for (const Request &r : requests) {
      const int bank = bank_of(r.word);
      if (bank == writing || winner[bank] != r.word) continue;
      if (r.kind == kStream) stream_grant[r.owner] = true;
      if (r.kind == kFirst) candidate_grant[r.owner] = true;
      if (r.kind == kSecond) second_grant[r.owner] = true;
      if (r.kind == kEarly) early_grant[r.owner] = true;
    }
    for (int k = 0; k < ways_; ++k) candidate_grant[k] = candidate_grant[k] || early_l_[k];

    // Stall: a stream that needs a word for the next compare and will not have it
    bool stall = false;
    bool next_present[kStreams][kMaxWords];
    for (int s = 0; s < streams; ++s) {
      for (int w = 0; w < words; ++w) next_present[s][w] = present[s][w];
      if (stream_grant[s]) next_present[s][target[s]] = true;
    }
    const bool above_next = advance ? (l_valid && (l_far || l_position >= width_))
                                    : (g_valid && (g_far || g_position >= width_));
    {
      const int position = (advance && g_valid) ? (position_[0] + 1) & 0xfff : position_[0];
      if (active_[0] && above_next && !next_present[0][slot_of(word_of(position))]) stall = true;
    }
    for (int k = 0; k < ways_; ++k) {
      const int s = 1 + k;
      bool missing;
      if (advance && next_take[k]) {
        missing = l_valid && start[k] && !candidate_grant[k];
      } else if (advance) {
        missing = g_valid && l_valid && active_[s] && !next_present[s][slot_of(word_of((position_[s] + 1) & 0xfff))];
      } else {
        missing = g_valid && active_[s] && !next_present[s][slot_of(word_of(position_[s]))];
      }
      stall = stall || missing;
    }

    // Stream registers
    for (int s = 0; s < streams; ++s) {
      const bool step = s == 0 ? leave : leave && !next_take[s - 1];
      const bool restart = s > 0 && advance && next_take[s - 1];
      bool held[kMaxWords], arriving[kMaxWords];
      for (int w = 0; w < words; ++w) {
        held[w] = held_[s][w] || arriving_[s][w];
        arriving[w] = false;
      }
      if (stream_grant[s]) arriving[target[s]] = true;
      if (step && (position_[s] & 1)) {
        const int leaving = slot_of(word_of(position_[s]));
        held[leaving] = false;
        arriving[leaving] = false;
      }
      if (restart) {
        const int k = s - 1;
        const int first = word_of(candidate[k]);
        for (int w = 0; w < words; ++w) held[w] = arriving[w] = false;
        arriving[slot_of(first)] = candidate_grant[k];
        arriving[slot_of((first + 1) & 0x3ff)] = second_grant[k];
        active_[s] = l_valid && start[k];
        position_[s] = candidate[k];
      } else if (step) {
        position_[s] = (position_[s] + 1) & 0xfff;
      }
      for (int w = 0; w < words; ++w) {
        held_[s][w] = held[w];
        arriving_[s][w] = arriving[w];
      }
    }

    // Pair write one cycle after the odd pixel leaves; runs of the pixel leaving the compare
    for (int k = 0; k < ways_; ++k) {
      if (advance) {
        early_l_[k] = early_e_[k] || early_grant[k];
        early_e_[k] = false;
      } else {
        early_e_[k] = early_e_[k] || early_grant[k];
      }
    }
    write_pending_ = leave && (g_position & 1);
    if (leave) {
      write_word_ = word_of(g_position);
      for (int k = 0; k < ways_; ++k) take_[k] = next_take[k];
    }
    return stall;
  }

  const std::vector<PixelTrace> &trace_;
  int64_t count_;
  int width_;
  int ways_;
  bool model_history_;
  Schedule schedule_;

  int64_t stage_[kStages];
  int64_t next_ = 0;
  bool finished_ = false;
  bool stall_q_ = false;
  bool bucket_q_ = false;

  // Bucket write-backs
  int c_bypass_ = 0;
  bool d_superseded_ = false;
  bool e_pending_ = false;
  bool l_pending_ = false;
  bool g_pending_ = false;

  // History streams and the pair write
  bool active_[kStreams] = {};
  int position_[kStreams] = {};
  bool held_[kStreams][kMaxWords] = {};
  bool arriving_[kStreams][kMaxWords] = {};
  bool take_[4] = {};
  bool early_e_[4] = {};
  bool early_l_[4] = {};
  bool write_pending_ = false;
  int write_word_ = 0;
};

// Engine state in the shared stream: the clear of the buckets, then the front
class EngineCycles {
 public:
  EngineCycles(const Band &band, const EngineResult &result, const CycleOptions &options, int width)
      : front_(result, band.pixels(), width, options), count_(band.pixels()), clear_(options.clear_cycles) {}

  bool finished() const { return count_ == 0 || front_.finished(); }

  // Returns true when the pixel taken was the last one of its beat
  bool cycle(int64_t t, int64_t available, BandCycles &stats) {
    if (t < clear_) return false;
    const int64_t next = front_.taken();
    const bool took = front_.cycle(t, available > next, stats);
    return took && ((next & 7) == 7 || next == count_ - 1);
  }

 private:
  Front front_;
  int64_t count_;
  int64_t clear_;
};

int schedule_number(const std::string &item, const std::string &text) {
  size_t used = 0;
  int value = 0;
  try {
    value = std::stoi(text, &used, 0);
  } catch (const std::exception &) {
    used = 0;
  }
  if (used == 0 || used != text.size()) throw std::runtime_error("--schedule: bad value in " + item);
  return value;
}

}  // namespace

// NAME is "1.1" or items joined by '+': fold=MASK, fold1=MASK, prefetch=WORDS, order=GROUPS, bypass=DEPTH,
// early=WORDS, far=CANDIDATES, new=STREAMS, skip=RUN or skip=RUN/LAG, widen=RUN/CANDIDATES or
// widen=RUN/CANDIDATES/LAG, narrow=RUN, same=MASK or same=MASK/LAG, prefer=free
Schedule parse_schedule(const std::string &name) {
  Schedule schedule;
  schedule.name = name;
  if (name == "1.1") return schedule;
  std::istringstream items(name);
  std::string item;
  while (std::getline(items, item, '+')) {
    const size_t equal = item.find('=');
    if (equal == std::string::npos) throw std::runtime_error("--schedule: item " + item + " has no value");
    const std::string key = item.substr(0, equal);
    const std::string value = item.substr(equal + 1);
    if (key == "fold") {
      schedule.history_fold = schedule_number(item, value);
      if (!(schedule.history_fold & 1) || schedule.history_fold > 31) {
        throw std::runtime_error("--schedule: fold must include bits 1:0 and stay within bits 9:0");
      }
    } else if (key == "fold1") {
      schedule.history_fold_high = schedule_number(item, value);
      if (schedule.history_fold_high < 4 || schedule.history_fold_high > 0x3ff || (schedule.history_fold_high & 3)) {
        throw std::runtime_error("--schedule: fold1 names word bits within 9:2");
      }
    } else if (key == "prefetch") {
      schedule.prefetch_words = schedule_number(item, value);
      if (schedule.prefetch_words != 2 && schedule.prefetch_words != 4) {
        throw std::runtime_error("--schedule: prefetch is 2 or 4 words");
      }
    } else if (key == "order") {
      std::string sorted = value;
      std::sort(sorted.begin(), sorted.end());
      if (sorted.find('A') == std::string::npos) sorted += 'A';
      std::sort(sorted.begin(), sorted.end());
      if (sorted != "ACDEPSTU") {
        throw std::runtime_error("--schedule: order names U, S, T, D, P, C and E once each, and A at most once");
      }
      schedule.order = value.find('A') == std::string::npos ? value + 'A' : value;
    } else if (key == "bypass") {
      schedule.bypass_depth = schedule_number(item, value);
      if (schedule.bypass_depth < 4 || schedule.bypass_depth > kStages - 1 - kB) {
        throw std::runtime_error("--schedule: bypass is 4 to 9");
      }
    } else if (key == "early") {
      schedule.early_words = schedule_number(item, value);
      if (schedule.early_words < 0 || schedule.early_words > 4) throw std::runtime_error("--schedule: early is 0 to 4");
    } else if (key == "far") {
      schedule.rules.far_candidates = schedule_number(item, value);
      if (schedule.rules.far_candidates < 1 || schedule.rules.far_candidates > 4) {
        throw std::runtime_error("--schedule: far is 1 to 4");
      }
    } else if (key == "new") {
      schedule.rules.new_streams = schedule_number(item, value);
      if (schedule.rules.new_streams < 1 || schedule.rules.new_streams > 4) {
        throw std::runtime_error("--schedule: new is 1 to 4");
      }
    } else if (key == "skip") {
      const size_t slash = value.find('/');
      schedule.rules.skip_run = schedule_number(item, value.substr(0, slash));
      if (slash != std::string::npos) schedule.rules.skip_lag = schedule_number(item, value.substr(slash + 1));
      if (schedule.rules.skip_run < 1 || schedule.rules.skip_lag < 6) {
        throw std::runtime_error("--schedule: skip needs a run of at least 1 judged at least 6 pixels back");
      }
    } else if (key == "widen") {
      const size_t first = value.find('/');
      const size_t second = first == std::string::npos ? first : value.find('/', first + 1);
      if (first == std::string::npos) throw std::runtime_error("--schedule: widen is RUN/CANDIDATES or RUN/CANDIDATES/LAG");
      schedule.rules.widen_run = schedule_number(item, value.substr(0, first));
      schedule.rules.widen_candidates = schedule_number(item, value.substr(first + 1, second - first - 1));
      if (second != std::string::npos) schedule.rules.widen_lag = schedule_number(item, value.substr(second + 1));
      if (schedule.rules.widen_run < 1 || schedule.rules.widen_candidates < 1 || schedule.rules.widen_candidates > 4 ||
          schedule.rules.widen_lag < 6) {
        throw std::runtime_error("--schedule: widen needs a run of at least 1, 1 to 4 candidates and a lag of at least 6");
      }
    } else if (key == "narrow") {
      schedule.rules.narrow_run = schedule_number(item, value);
      if (schedule.rules.narrow_run < 2) throw std::runtime_error("--schedule: narrow needs a run of at least 2");
    } else if (key == "same") {
      const size_t slash = value.find('/');
      schedule.rules.drop_same = schedule_number(item, value.substr(0, slash));
      if (slash != std::string::npos) schedule.rules.same_lag = schedule_number(item, value.substr(slash + 1));
      if (schedule.rules.drop_same < 1 || schedule.rules.drop_same > 3 || schedule.rules.same_lag < 6) {
        throw std::runtime_error("--schedule: same is 1 (row above), 2 (running ways) or 3, judged at least 6 pixels back");
      }
    } else if (key == "prefer") {
      if (value != "free") throw std::runtime_error("--schedule: prefer takes only free");
      schedule.rules.prefer_free = true;
    } else {
      throw std::runtime_error("--schedule: unknown item " + item);
    }
  }
  if (schedule.rules.narrow_run > 0 && (schedule.rules.widen_run == 0 || schedule.rules.narrow_run <= schedule.rules.widen_run)) {
    throw std::runtime_error("--schedule: narrow needs widen with a shorter run");
  }
  return schedule;
}

PassCycles estimate_pass(const std::vector<Band> &bands, const std::vector<EngineResult> &results,
                         int width, const CycleOptions &options) {
  PassCycles pass;

  // Engine bench: each band alone, input at full rate from the first running cycle
  if (options.engine_bench) {
    for (int b = 0; b < kBands; ++b) {
      BandCycles &stats = pass.band[b];
      stats.pixels = bands[b].pixels();
      if (stats.pixels == 0) continue;
      Front front(results[b], stats.pixels, width, options);
      int64_t t = 0;
      for (; !front.finished(); ++t) front.cycle(t, true, stats);
      pass.stream_pixels += stats.pixels;
      pass.end = std::max(pass.end, t);
    }
    return pass;
  }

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
  for (int b = 0; b < kBands; ++b) engines.emplace_back(bands[b], results[b], options, width);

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
