// Kerman-WLE reference model: command line, two passes, outputs
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>

#include "kwle_model.h"

using namespace kwle;

namespace {

// Release 1.2's engine front: schedule E without the history fold and with one early word, which fits the
// engine's outline (runs mc3 and ea5)
const std::string kRelease12 = "early=1+far=2+order=USTDCEPA+skip=64+widen=5/4+narrow=12";

struct Options {
  std::string image_path;
  std::string out_prefix;
  Config config;
  CycleOptions cycles;
  int token_band = -1;
  bool run_cycles = true;
  int64_t codes_cycles = 11500;
  double clock_ps = 943.0;
};

[[noreturn]] void usage() {
  std::fprintf(stderr,
               "usage: kwle_model IMAGE [--lead-bits N] [--lead-data HEX32] [--out-addr HEX]\n"
               "                  [--ways N] [--out PREFIX] [--tokens BAND] [--buffer-beats N]\n"
               "                  [--schedule NAME] [--engine-bench] [--no-history] [--no-cycles]\n"
               "IMAGE: '//' comment lines, one '// width W height H', then W*H ARGB hex words.\n"
               "HEX32: LEAD_DATA3..LEAD_DATA0 as 32 hex digits.\n"
               "NAME: 1.1 (release 1.1, the default), 1.2 (release 1.2) or items joined by '+': fold=MASK,\n"
               "      prefetch=2|4, order=GROUPS (U S T D P C E A), bypass=DEPTH, early=N, far=N, new=N,\n"
               "      skip=RUN[/LAG].\n");
  std::exit(2);
}

Image read_image(const std::string &path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  Image image;
  std::string line;
  while (std::getline(in, line)) {
    if (line.rfind("//", 0) == 0) {
      int w, h;
      if (std::sscanf(line.c_str(), "// width %d height %d", &w, &h) == 2) {
        image.width = w;
        image.height = h;
      }
      continue;
    }
    std::istringstream words(line);
    std::string word;
    while (words >> word) image.pixels.push_back(static_cast<uint32_t>(std::stoul(word, nullptr, 16)));
  }
  if (image.width < 8 || image.width > 2048 || image.width % 8 != 0 || image.height < 1 ||
      image.height > 16384) {
    throw std::runtime_error(path + ": size missing or out of range");
  }
  if (static_cast<int64_t>(image.pixels.size()) != static_cast<int64_t>(image.width) * image.height) {
    throw std::runtime_error(path + ": pixel count does not match the size");
  }
  return image;
}

Options parse(int argc, char **argv) {
  Options options;
  for (int k = 1; k < argc; ++k) {
    const std::string arg = argv[k];
    auto value = [&]() -> std::string {
      if (k + 1 >= argc) usage();
      return argv[++k];
    };
    if (arg == "--lead-bits") {
      options.config.lead_bits = std::stoi(value());
    } else if (arg == "--lead-data") {
      const std::string hex = value();
      if (hex.size() != 32) usage();
      for (int r = 0; r < 4; ++r) {
        options.config.lead_data[3 - r] = static_cast<uint32_t>(std::stoul(hex.substr(8 * r, 8), nullptr, 16));
      }
    } else if (arg == "--out-addr") {
      options.config.out_addr = std::stoull(value(), nullptr, 16);
    } else if (arg == "--ways") {
      options.config.ways = std::stoi(value());
    } else if (arg == "--out") {
      options.out_prefix = value();
    } else if (arg == "--tokens") {
      options.token_band = std::stoi(value());
    } else if (arg == "--buffer-beats") {
      options.cycles.buffer_beats = std::stoi(value());
    } else if (arg == "--schedule") {
      const std::string name = value();
      options.cycles.schedule = parse_schedule(name == "1.2" ? kRelease12 : name);
      options.cycles.schedule.name = name;
    } else if (arg == "--engine-bench") {
      options.cycles.engine_bench = true;
    } else if (arg == "--no-history") {
      options.cycles.model_history = false;
    } else if (arg == "--no-cycles") {
      options.run_cycles = false;
    } else if (arg[0] == '-' || !options.image_path.empty()) {
      usage();
    } else {
      options.image_path = arg;
    }
  }
  if (options.image_path.empty()) usage();
  if (options.config.ways < 2 || options.config.ways > 4) throw std::runtime_error("--ways is 2 to 4");
  if (options.config.lead_bits < 0 || options.config.lead_bits > 127) throw std::runtime_error("--lead-bits is 0 to 127");
  if (options.config.out_addr & 0xf) throw std::runtime_error("--out-addr must be 16-byte aligned");
  options.cycles.ways = options.config.ways;
  if (options.cycles.buffer_beats < 1) throw std::runtime_error("--buffer-beats is at least 1");
  return options;
}

struct Counts {
  int64_t literals = 0, caches = 0, copies = 0;
  bool operator==(const Counts &o) const {
    return literals == o.literals && caches == o.caches && copies == o.copies;
  }
};

Counts count_tokens(const std::vector<Token> &tokens) {
  Counts c;
  for (const Token &t : tokens) {
    if (t.kind == kLiteral) ++c.literals;
    if (t.kind == kCache) ++c.caches;
    if (t.kind == kCopy) ++c.copies;
  }
  return c;
}

uint64_t band_bits(const Histograms &h, const std::array<Code, 5> &codes) {
  uint64_t bits = 0;
  for (int s = 0; s < 256; ++s) {
    bits += uint64_t{h.table[0][s]} * codes[0].length[s];
    bits += uint64_t{h.table[1][s]} * codes[1].length[s];
    bits += uint64_t{h.table[2][s]} * codes[2].length[s];
    bits += uint64_t{h.table[3][s]} * codes[3].length[s];
  }
  for (int p = 0; p < 24; ++p) bits += uint64_t{h.table[4][p]} * (codes[0].length[256 + p] + extra_bits_of_prefix(p));
  for (int k = 0; k < 128; ++k) bits += uint64_t{h.table[4][24 + k]} * codes[0].length[280 + k];
  for (int p = 0; p < kDistSize; ++p) bits += uint64_t{h.table[5][p]} * (codes[4].length[p] + extra_bits_of_prefix(p));
  return bits;
}

// Code entry of histogram table t, entry e
uint32_t code_entry(const std::array<Code, 5> &codes, int t, int e) {
  int alphabet = t, symbol = e;
  if (t == 4) {
    if (e >= 152) return 0;
    alphabet = 0;
    symbol = e < 24 ? 256 + e : 280 + (e - 24);
  } else if (t == 5) {
    if (e >= kDistSize) return 0;
    alphabet = 4;
  }
  return codes[alphabet].length[symbol] | (uint32_t{codes[alphabet].reversed[symbol]} << 4);
}

std::string hex_word(const std::vector<uint8_t> &bytes, int64_t word) {
  std::string out;
  char buf[3];
  for (int k = 15; k >= 0; --k) {
    const int64_t index = word * 16 + k;
    std::snprintf(buf, sizeof buf, "%02x", index < static_cast<int64_t>(bytes.size()) ? bytes[index] : 0);
    out += buf;
  }
  return out;
}

void or_bits(std::vector<uint8_t> &memory, int64_t offset, const BitWriter &bits) {
  for (int64_t k = 0; k < bits.size(); ++k) {
    if ((bits.bytes()[k >> 3] >> (k & 7)) & 1) {
      const int64_t at = offset + k;
      memory[at >> 3] |= static_cast<uint8_t>(1u << (at & 7));
    }
  }
}

const char *kind_name(TokenKind kind) {
  return kind == kLiteral ? "literal" : kind == kCache ? "cache" : "copy";
}

}  // namespace

int main(int argc, char **argv) {
  try {
    const Options options = parse(argc, argv);
    const Image image = read_image(options.image_path);
    const Config &config = options.config;
    const std::vector<Band> bands = split_bands(image);

    // Pass one
    std::vector<EngineResult> pass_one(kBands), pass_two(kBands);
    std::vector<Histograms> histograms(kBands);
    for (int b = 0; b < kBands; ++b) {
      pass_one[b] = run_engine(bands[b], image.width, config.ways, options.cycles.schedule.rules);
      histograms[b] = pass_one[b].histograms;
    }

    // Codes and header
    std::array<Code, 5> codes;
    for (int a = 0; a < 5; ++a) codes[a] = build_code(alphabet_counts(histograms, a), 15);
    BitWriter header;
    for (int k = 0; k < config.lead_bits; ++k) header.put_bit((config.lead_data[k >> 5] >> (k & 31)) & 1);
    header.put_bit(1);
    header.put(7, 4);
    header.put_bit(0);
    for (int a = 0; a < 5; ++a) write_code(header, codes[a]);
    const int64_t header_bits = header.size() - config.lead_bits;

    std::array<uint64_t, kBands> size{}, start{};
    uint64_t position = header.size();
    for (int b = 0; b < kBands; ++b) {
      size[b] = bands[b].rows ? band_bits(histograms[b], codes) : 0;
      start[b] = position;
      position += size[b];
    }
    const uint64_t coded_bits = position;
    const int64_t words = static_cast<int64_t>((coded_bits + 127) / 128);

    // Pass two: same decisions, packed at each band's offset
    std::vector<uint8_t> memory(words * 16, 0);
    or_bits(memory, 0, header);
    bool counts_agree = true;
    bool sizes_agree = true;
    for (int b = 0; b < kBands; ++b) {
      pass_two[b] = run_engine(bands[b], image.width, config.ways, options.cycles.schedule.rules);
      if (!(pass_two[b].histograms == pass_one[b].histograms)) counts_agree = false;
      BitWriter packed;
      for (const Token &t : pass_two[b].tokens) append_token(packed, t, image.width, codes);
      if (static_cast<uint64_t>(packed.size()) != size[b]) sizes_agree = false;
      or_bits(memory, static_cast<int64_t>(start[b]), packed);
    }

    // Report
    std::ostringstream report;
    report << "image " << options.image_path << " width " << image.width << " height " << image.height
           << " ways " << config.ways << "\n";
    report << "lead_bits " << config.lead_bits << "\nheader_bits " << header_bits << "\n";
    for (int a = 0; a < 5; ++a) {
      static const char *names[5] = {"green", "red", "blue", "alpha", "distance"};
      int used = 0, longest = 0;
      for (uint8_t l : codes[a].length) {
        used += l > 0;
        longest = std::max<int>(longest, l);
      }
      report << "code " << names[a] << (codes[a].single ? " single symbol " + std::to_string(codes[a].single_symbol)
                                                          : " normal symbols " + std::to_string(used) + " longest " + std::to_string(longest))
             << "\n";
    }
    for (int b = 0; b < kBands; ++b) {
      const Counts one = count_tokens(pass_one[b].tokens);
      const Counts two = count_tokens(pass_two[b].tokens);
      report << "band " << b << " rows " << bands[b].rows << " priming " << bands[b].priming_rows << " pixels "
             << bands[b].pixels() << " start " << start[b] << " size " << size[b] << " pass1 " << one.literals
             << "/" << one.caches << "/" << one.copies << " pass2 " << two.literals << "/" << two.caches << "/"
             << two.copies << " (literal/cache/copy)\n";
    }
    report << "coded_bits " << coded_bits << "\nwords " << words << "\n";
    report << "pass_counts_agree " << (counts_agree ? "yes" : "NO") << "\n";
    report << "packed_sizes_agree " << (sizes_agree ? "yes" : "NO") << "\n";

    if (options.run_cycles) {
      const CycleOptions &cycles = options.cycles;
      const PassCycles pass = estimate_pass(bands, pass_one, image.width, cycles);
      double worst = 0;
      int worst_band = 0;
      for (int b = 0; b < kBands; ++b) {
        const BandCycles &c = pass.band[b];
        const double pixels = c.pixels ? double(c.pixels) : 1.0;
        const double lost = (c.bucket_stalls + c.history_stalls) / pixels;
        if (lost > worst) {
          worst = lost;
          worst_band = b;
        }
        report << "cycles band " << b << " pixels " << c.pixels << " bucket_stalls " << c.bucket_stalls
               << " history_stalls " << c.history_stalls << " starved " << c.starved << " finished " << c.busy_until
               << " lost_per_pixel " << lost << " bucket_per_pixel " << c.bucket_stalls / pixels
               << " history_per_pixel " << c.history_stalls / pixels << "\n";
      }
      const char *history = cycles.model_history ? "exact" : "off";
      if (cycles.engine_bench) {
        report << "cycles mode engine_bench schedule " << cycles.schedule.name << " history " << history
               << " pixels " << pass.stream_pixels << "\n";
        report << "worst_band " << worst_band << " lost_per_pixel " << worst << "\n";
      } else {
        const int64_t span = pass.last_beat - pass.first_beat + 1;
        const double per_cycle = double(pass.stream_pixels) / double(span);
        // Pass two repeats pass one's decisions and stalls; the codes phase is a fixed estimate
        const int64_t total = 2 * pass.end + options.codes_cycles;
        report << "cycles buffer_beats " << cycles.buffer_beats << " history " << history << " stream_pixels "
               << pass.stream_pixels << " first_beat " << pass.first_beat << " last_beat " << pass.last_beat
               << " pass_end " << pass.end << " blocked " << pass.blocked << " schedule " << cycles.schedule.name
               << "\n";
        report << "pixels_per_cycle " << per_cycle << "\nworst_band " << worst_band << " lost_per_pixel " << worst
               << "\nencode_cycles " << total << " (two passes plus " << options.codes_cycles
               << " codes cycles)\nencode_us " << total * options.clock_ps / 1e6 << "\n";
      }
    }
    std::cout << report.str();

    if (options.token_band >= 0 && options.token_band < kBands) {
      for (const Token &t : pass_one[options.token_band].tokens) {
        if (t.kind == kCopy) {
          std::printf("copy len %u dist %u\n", t.length, t.distance);
        } else {
          std::printf("%s %08x\n", kind_name(t.kind), t.value);
        }
      }
    }

    if (!options.out_prefix.empty()) {
      const std::string marker = "// Generated by model/kwle_model from " + options.image_path + "; do not edit.\n";
      std::ofstream mem(options.out_prefix + ".mem.hex");
      mem << marker;
      for (int64_t w = 0; w < words; ++w) mem << hex_word(memory, w) << "\n";

      std::ofstream regs(options.out_prefix + ".regs.hex");
      regs << marker;
      char line[96];
      auto reg = [&](uint64_t value, const std::string &name) {
        std::snprintf(line, sizeof line, "%08llx // %s\n", static_cast<unsigned long long>(value & 0xffffffffu), name.c_str());
        regs << line;
      };
      uint32_t lead_mask[4] = {0, 0, 0, 0};
      for (int k = 0; k < config.lead_bits; ++k) lead_mask[k >> 5] |= 1u << (k & 31);
      reg(image.width, "WIDTH");
      reg(image.height, "HEIGHT");
      reg(config.out_addr & 0xfffffff0u, "OUT_ADDR_LO");
      reg((config.out_addr >> 32) & 0xff, "OUT_ADDR_HI");
      reg(config.lead_bits, "LEAD_BITS");
      for (int r = 0; r < 4; ++r) reg(config.lead_data[r] & lead_mask[r], "LEAD_DATA" + std::to_string(r));
      reg(coded_bits, "CODED_BITS");
      reg(header_bits, "HEADER_BITS");
      for (int b = 0; b < kBands; ++b) reg(size[b], "BAND_BITS" + std::to_string(b));
      for (int b = 0; b < kBands; ++b) reg(start[b], "band " + std::to_string(b) + " start bit");
      reg(words, "memory words");
      for (int b = 0; b < kBands; ++b) reg(pass_one[b].tokens.size(), "band " + std::to_string(b) + " tokens");

      std::ofstream hist(options.out_prefix + ".hist.hex");
      hist << marker;
      std::ofstream code(options.out_prefix + ".code.hex");
      code << marker;
      for (int t = 0; t < 6; ++t) {
        const int table_words = t == 5 ? 64 : 128;
        for (int w = 0; w < table_words; ++w) {
          const uint32_t c0 = code_entry(codes, t, 2 * w), c1 = code_entry(codes, t, 2 * w + 1);
          if (c0 | c1) {
            std::snprintf(line, sizeof line, "@%03x %08x%08x\n", t * 128 + w, c1, c0);
            code << line;
          }
          for (int b = 0; b < kBands; ++b) {
            const uint32_t h0 = histograms[b].table[t][2 * w], h1 = histograms[b].table[t][2 * w + 1];
            if (h0 | h1) {
              std::snprintf(line, sizeof line, "@%04x %08x%08x\n", b * 1024 + t * 128 + w, h1, h0);
              hist << line;
            }
          }
        }
      }

      std::ofstream tok(options.out_prefix + ".tok.hex");
      tok << marker;
      for (int b = 0; b < kBands; ++b) {
        for (const Token &t : pass_one[b].tokens) {
          std::snprintf(line, sizeof line, "%x%x%04x%04x%08x\n", b, static_cast<int>(t.kind), t.length, t.distance, t.value);
          tok << line;
        }
      }
      if (!mem || !regs || !hist || !code || !tok) throw std::runtime_error("cannot write " + options.out_prefix);
    }
    if (!counts_agree || !sizes_agree) {
      std::fprintf(stderr, "kwle_model: pass two disagrees with pass one or with the band sizes\n");
      return 1;
    }
    return 0;
  } catch (const std::exception &error) {
    std::fprintf(stderr, "kwle_model: %s\n", error.what());
    return 1;
  }
}
