"""RIFF/VP8L framing around the block's output, as software writes it."""

import struct


class Layout:
    """Without ``junk``: RIFF, the VP8L chunk and its header. With it, a VP8X chunk and a
    JUNK chunk of ``junk`` bytes come first, which moves the block's start to other lead-in
    lengths."""

    def __init__(self, junk=None):
        self.junk = junk
        self.head = 12 + (0 if junk is None else 18 + 8 + junk) + 8
        self.prefix_bits = 8 * (self.head + 5) + 1
        self.out_offset = (self.prefix_bits // 128) * 16
        self.lead_bits = self.prefix_bits - 8 * self.out_offset

    @classmethod
    def parse(cls, text):
        return cls(None if text == "simple" else int(text.split(":")[1]))

    def name(self):
        return "simple" if self.junk is None else f"vp8x:{self.junk}"

    def file_length(self, coded_bits):
        return self.out_offset + (coded_bits + 7) // 8

    def prefix_bytes(self, width, height, alpha_used, coded_bits):
        """File bytes up to the VP8L header; the transform-present bit 0 follows them."""
        length = self.file_length(coded_bits)
        chunk = length - self.head
        riff = length + (chunk & 1) - 8
        data = b"RIFF" + struct.pack("<I", riff) + b"WEBP"
        if self.junk is not None:
            flags = 0x10 if alpha_used else 0
            canvas = struct.pack("<I", width - 1)[:3] + struct.pack("<I", height - 1)[:3]
            data += b"VP8X" + struct.pack("<I", 10) + bytes([flags, 0, 0, 0]) + canvas
            data += b"JUNK" + struct.pack("<I", self.junk) + bytes(self.junk)
        fields = (width - 1) | (height - 1) << 14 | int(alpha_used) << 28
        return data + b"VP8L" + struct.pack("<I", chunk) + bytes([0x2F]) + struct.pack("<I", fields)

    def lead_in(self, width, height, alpha_used, coded_bits):
        """LEAD_BITS and the lead-in as an integer, stream bit k in bit k."""
        tail = self.prefix_bytes(width, height, alpha_used, coded_bits)[self.out_offset:]
        return self.lead_bits, int.from_bytes(tail, "little")

    def wrap(self, width, height, alpha_used, coded_bits, memory):
        """The whole file: software's first words, then the block's bytes from OUT_ADDR."""
        head = self.prefix_bytes(width, height, alpha_used, coded_bits)[:self.out_offset]
        data = head + memory[:(coded_bits + 7) // 8]
        if len(data) & 1:
            data += b"\0"
        return data
