// Kerman-WLE reference model: shared types
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace kwle {

constexpr int kBands = 6;
constexpr int kGreenSize = 256 + 24 + 128;
constexpr int kDistSize = 40;
constexpr int kMaxLength = 4096;

struct Image {
  int width = 0;
  int height = 0;
  std::vector<uint32_t> pixels;
};

struct Config {
  int ways = 4;
  int lead_bits = 0;
  std::array<uint32_t, 4> lead_data{};
  uint64_t out_addr = 0;
};

enum TokenKind : uint8_t { kLiteral = 0, kCache = 1, kCopy = 2 };

struct Token {
  TokenKind kind;
  uint16_t length;
  uint16_t distance;
  uint32_t value;  // pixel of a literal, index of a cache symbol
};

// Sub-stream of one band
struct Band {
  int first_row = 0;
  int rows = 0;
  int priming_rows = 0;
  std::vector<uint32_t> stream;  // priming rows then band rows
  int64_t pixels() const { return static_cast<int64_t>(stream.size()); }
  int64_t band_start() const;    // B = P * W
};

// Histogram tables of one engine: green, red, blue, alpha, lencache, dist
struct Histograms {
  std::array<std::vector<uint32_t>, 6> table;
  Histograms();
  bool operator==(const Histograms &other) const { return table == other.table; }
};

// Per-pixel record that the cycle estimate replays
struct PixelTrace {
  int16_t bucket;                 // -1 when the pixel neither reads nor writes a bucket
  uint8_t candidate;              // valid candidates, bit k for entry k
  uint8_t fetch;                  // far candidates whose first word the history reads
  uint8_t near;                   // candidates at distance 1 to 8, served from the window
  uint8_t take;                   // way slots whose run was 0 before the pixel
  uint8_t match;                  // way slots that match at the pixel
  uint16_t entry_position[4];     // position field of each bucket entry
};

// Rules that change which candidates the ways see; off in release 1.1
struct FrontRules {
  int far_candidates = 4;         // far candidates kept a pixel, lowest entry first
  int new_streams = 4;            // far candidates taken a pixel by ways whose run has ended
  int skip_run = 0;               // no bucket access while a slot's run reaches this; 0 is off
  int skip_lag = 6;               // pixels back at which that run is judged
  int widen_run = 0;              // far cap rises to widen_candidates once a run reaches this; 0 is off
  int widen_candidates = 4;
  int widen_lag = 6;              // pixels back at which that run is judged
  int narrow_run = 0;             // far cap returns to far_candidates once that run reaches this; 0 is off
  int drop_same = 0;              // far candidates dropped: bit 0 at the row-above distance, bit 1 at a running way's
  int same_lag = 6;               // pixels back at which the ways' distances and runs are judged
  bool prefer_free = false;       // the far cap keeps candidates of ways free same_lag pixels back first
};

struct EngineResult {
  std::vector<Token> tokens;
  Histograms histograms;
  std::vector<PixelTrace> trace;
};

struct Code {
  std::vector<uint8_t> length;    // per symbol
  std::vector<uint16_t> reversed; // canonical code, bit-reversed
  bool single = false;
  int single_symbol = 0;
};

class BitWriter {
 public:
  void put(uint32_t value, int bits);
  void put_bit(int bit) { put(static_cast<uint32_t>(bit), 1); }
  int64_t size() const { return bit_count_; }
  const std::vector<uint8_t> &bytes() const { return bytes_; }

 private:
  std::vector<uint8_t> bytes_;
  int64_t bit_count_ = 0;
};

// geometry.cpp
std::vector<Band> split_bands(const Image &image);

// engine.cpp
EngineResult run_engine(const Band &band, int width, int ways, const FrontRules &rules = FrontRules{});
int prefix_of(int value, int *extra_bits, int *extra_value);
int plane_code(int width, int distance);
int extra_bits_of_prefix(int prefix);

// codes.cpp
Code build_code(const std::vector<uint64_t> &counts, int max_length);
void write_code(BitWriter &writer, const Code &code);
void append_token(BitWriter &writer, const Token &token, int width, const std::array<Code, 5> &codes);
std::vector<uint64_t> alphabet_counts(const std::vector<Histograms> &bands, int alphabet);

// cycles.cpp
// Front mechanism of the cycle estimate; the defaults are release 1.1's RTL
struct Schedule {
  std::string name = "1.1";
  int history_fold = 1;           // word bit pairs XORed into the history bank, bit j for bits 2j+1:2j
  int history_fold_high = 0;      // word bits XORed into bank bit 1 alone, bit k for word bit k
  int prefetch_words = 2;         // words a stream holds
  std::string order = "USTDPCEA"; // history request groups, first served first
  int bypass_depth = 4;           // recent write-backs a bucket read can take from flops
  int early_words = 0;            // far candidates whose first word is read at the candidate stage
  FrontRules rules;
};

Schedule parse_schedule(const std::string &name);

struct CycleOptions {
  int buffer_beats = 4;
  int ways = 4;
  int beat_latency = 2;      // stream pins to engine buffer
  int credit_latency = 2;    // freed beat to ingress credit
  int clear_cycles = 256;
  bool model_history = true;
  bool engine_bench = false; // each band alone at full rate, as the engine bench runs it
  Schedule schedule;
};

struct BandCycles {
  int64_t pixels = 0;
  int64_t bucket_stalls = 0;
  int64_t history_stalls = 0;
  int64_t starved = 0;
  int64_t busy_until = 0;
};

struct PassCycles {
  int64_t first_beat = -1;
  int64_t last_beat = -1;
  int64_t end = 0;
  int64_t stream_pixels = 0;
  int64_t blocked = 0;  // cycles the head beat waited for a credit
  std::array<BandCycles, kBands> band{};
};

PassCycles estimate_pass(const std::vector<Band> &bands, const std::vector<EngineResult> &results,
                         int width, const CycleOptions &options);

}  // namespace kwle
