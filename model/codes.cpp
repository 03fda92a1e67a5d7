// Prefix code lengths, canonical codes, header and symbol packing
#include <algorithm>
#include <numeric>
#include <stdexcept>

#include "kwle_model.h"
#include "tables.h"

namespace kwle {

void BitWriter::put(uint32_t value, int bits) {
  for (int b = 0; b < bits; ++b) {
    if ((bit_count_ & 7) == 0) bytes_.push_back(0);
    if ((value >> b) & 1) bytes_.back() |= static_cast<uint8_t>(1u << (bit_count_ & 7));
    ++bit_count_;
  }
}

namespace {

std::vector<uint8_t> code_lengths(const std::vector<uint64_t> &counts, int max_length) {
  const int size = static_cast<int>(counts.size());
  std::vector<uint8_t> length(size, 0);
  uint64_t total = 0;
  std::vector<int> used;
  for (int s = 0; s < size; ++s) {
    total += counts[s];
    if (counts[s] > 0) used.push_back(s);
  }
  if (used.size() <= 1) return length;

  // Initial lengths
  const int64_t full = int64_t{1} << max_length;
  std::vector<int> initial(size, 0);
  std::vector<int64_t> n(max_length + 2, 0);
  int64_t kraft = 0;
  for (int s : used) {
    int l = 1;
    while (l < max_length && (counts[s] << l) < total) ++l;
    initial[s] = l;
    n[l] += 1;
    kraft += int64_t{1} << (max_length - l);
  }

  // Reduce
  while (kraft > full) {
    for (int l = max_length - 1; l >= 1 && kraft > full; --l) {
      const int64_t unit = int64_t{1} << (max_length - 1 - l);
      const int64_t m = std::min(n[l], (kraft - full + unit - 1) / unit);
      n[l] -= m;
      n[l + 1] += m;
      kraft -= m * unit;
    }
  }

  // Fill
  for (int l = max_length; l >= 2; --l) {
    const int64_t unit = int64_t{1} << (max_length - l);
    const int64_t m = std::min(n[l], (full - kraft) / unit);
    n[l] -= m;
    n[l - 1] += m;
    kraft += m * unit;
  }
  if (kraft != full) throw std::logic_error("code is not complete after the fill");

  // Assign by rank of (initial length, symbol)
  std::stable_sort(used.begin(), used.end(), [&](int a, int b) { return initial[a] < initial[b]; });
  size_t rank = 0;
  for (int l = 1; l <= max_length; ++l) {
    for (int64_t k = 0; k < n[l]; ++k) length[used[rank++]] = static_cast<uint8_t>(l);
  }
  return length;
}

uint16_t reverse(uint32_t code, int bits) {
  uint32_t out = 0;
  for (int b = 0; b < bits; ++b) out |= ((code >> b) & 1) << (bits - 1 - b);
  return static_cast<uint16_t>(out);
}

void assign_canonical(Code &code) {
  const int size = static_cast<int>(code.length.size());
  code.reversed.assign(size, 0);
  std::vector<int> per_length(16, 0);
  for (uint8_t l : code.length) per_length[l] += 1;
  per_length[0] = 0;
  std::vector<uint32_t> next(16, 0);
  uint32_t value = 0;
  for (int l = 1; l < 16; ++l) {
    value = (value + per_length[l - 1]) << 1;
    next[l] = value;
  }
  for (int s = 0; s < size; ++s) {
    const int l = code.length[s];
    if (l > 0) code.reversed[s] = reverse(next[l]++, l);
  }
}

}  // namespace

Code build_code(const std::vector<uint64_t> &counts, int max_length) {
  Code code;
  code.length = code_lengths(counts, max_length);
  const int used = static_cast<int>(std::count_if(counts.begin(), counts.end(), [](uint64_t c) { return c > 0; }));
  if (used <= 1) {
    code.single = true;
    for (size_t s = 0; s < counts.size(); ++s) {
      if (counts[s] > 0) code.single_symbol = static_cast<int>(s);
    }
  }
  assign_canonical(code);
  return code;
}

void write_code(BitWriter &writer, const Code &code) {
  if (code.single) {
    writer.put_bit(1);
    writer.put_bit(0);
    if (code.single_symbol <= 1) {
      writer.put_bit(0);
      writer.put(code.single_symbol, 1);
    } else {
      if (code.single_symbol > 255) throw std::logic_error("one-symbol code above 255");
      writer.put_bit(1);
      writer.put(code.single_symbol, 8);
    }
    return;
  }

  // Code-length code from the histogram of the lengths
  std::vector<uint64_t> length_counts(19, 0);
  for (uint8_t l : code.length) length_counts[l] += 1;
  Code length_code;
  const int values = static_cast<int>(std::count_if(length_counts.begin(), length_counts.end(), [](uint64_t c) { return c > 0; }));
  if (values <= 1) {
    length_code.length.assign(19, 0);
    length_code.length[code.length[0]] = 1;
    length_code.reversed.assign(19, 0);
  } else {
    length_code = build_code(length_counts, 7);
  }

  writer.put_bit(0);
  writer.put(15, 4);
  for (int k = 0; k < 19; ++k) writer.put(length_code.length[kCodeLengthOrder[k]], 3);
  writer.put_bit(0);
  if (values <= 1) return;
  for (uint8_t l : code.length) writer.put(length_code.reversed[l], length_code.length[l]);
}

std::vector<uint64_t> alphabet_counts(const std::vector<Histograms> &bands, int alphabet) {
  const int sizes[5] = {kGreenSize, 256, 256, 256, kDistSize};
  std::vector<uint64_t> counts(sizes[alphabet], 0);
  for (const Histograms &h : bands) {
    switch (alphabet) {
      case 0:
        for (int s = 0; s < 256; ++s) counts[s] += h.table[0][s];
        for (int s = 0; s < 152; ++s) counts[256 + s] += h.table[4][s];
        break;
      case 4:
        for (int s = 0; s < kDistSize; ++s) counts[s] += h.table[5][s];
        break;
      default:
        for (int s = 0; s < 256; ++s) counts[s] += h.table[alphabet][s];
        break;
    }
  }
  return counts;
}

void append_token(BitWriter &writer, const Token &token, int width, const std::array<Code, 5> &codes) {
  auto put_symbol = [&](int alphabet, int symbol) {
    writer.put(codes[alphabet].reversed[symbol], codes[alphabet].length[symbol]);
  };
  switch (token.kind) {
    case kLiteral:
      put_symbol(0, (token.value >> 8) & 0xff);
      put_symbol(1, (token.value >> 16) & 0xff);
      put_symbol(2, token.value & 0xff);
      put_symbol(3, token.value >> 24);
      break;
    case kCache:
      put_symbol(0, 280 + static_cast<int>(token.value));
      break;
    case kCopy: {
      int bits, value;
      const int length_prefix = prefix_of(token.length, &bits, &value);
      put_symbol(0, 256 + length_prefix);
      writer.put(value, bits);
      const int distance_prefix = prefix_of(plane_code(width, token.distance), &bits, &value);
      put_symbol(4, distance_prefix);
      writer.put(value, bits);
      break;
    }
  }
}

}  // namespace kwle
