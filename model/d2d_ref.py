#!/usr/bin/env python3
# ===========================================================================
# d2d_ref.py  Flit CRC, header and framing reference
# ===========================================================================

import argparse
import os
import random
import sys

CHUNK_BYTES = 64
BEAT_BYTES = 32
CHUNKS_PER_FLIT = 4
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

FLIT_DATA = 0
FLIT_CREDIT = 1
FLIT_INIT = 2

REFRESH_MASK = 0xFFFF_FFFF_FFFF_00E0

GENERATOR = "model/d2d_ref.py"
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ---------------------------------------------------------------------------
# CRC pair
# ---------------------------------------------------------------------------

def crc16(data, init):
    crc = init
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def chunk_crc(chunk, init=CRC_INIT):
    crc_even = crc16(chunk[0:60:2], init)
    crc_odd = crc16(chunk[1:60:2], init)
    return crc_even, crc_odd


def put_crc(chunk, crc_even, crc_odd):
    framed = bytearray(chunk)
    framed[60] = crc_even >> 8
    framed[62] = crc_even & 0xFF
    framed[61] = crc_odd >> 8
    framed[63] = crc_odd & 0xFF
    return bytes(framed)


def get_crc(chunk):
    return (chunk[60] << 8) | chunk[62], (chunk[61] << 8) | chunk[63]


def chunk_good(chunk):
    return chunk_crc(chunk) == get_crc(chunk)


# ---------------------------------------------------------------------------
# Header pack and unpack
# ---------------------------------------------------------------------------

HEADER_FIELDS = [
    ("type", 0, 2),
    ("vc", 2, 2),
    ("shared", 4, 1),
    ("nak", 5, 1),
    ("nak_id", 6, 2),
    ("seq", 8, 8),
    ("ack", 16, 8),
    ("limit0", 24, 8),
    ("limit1", 32, 8),
    ("limit2", 40, 8),
    ("limit3", 48, 8),
    ("shared_limit", 56, 8),
]


def pack_header(**fields):
    word = 0
    for name, low, width in HEADER_FIELDS:
        value = fields.get(name, 0)
        if value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack_header(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def pack_init(session, echo=None):
    word = FLIT_INIT | (session << 8)
    if echo is not None:
        word |= (echo << 16) | (1 << 23)
    return word


def header_bytes(word):
    return word.to_bytes(8, "little")


# ---------------------------------------------------------------------------
# Refresh patch
# ---------------------------------------------------------------------------

def header_crc(word):
    chunk = header_bytes(word) + bytes(CHUNK_BYTES - 8)
    return chunk_crc(chunk, 0x0000)


def refresh(chunk0, fields):
    # Fields must be written into a chunk whose refreshable bits are zero.
    fields &= REFRESH_MASK
    base_even, base_odd = get_crc(chunk0)
    patch_even, patch_odd = header_crc(fields)
    word = int.from_bytes(chunk0[0:8], "little") | fields
    patched = header_bytes(word) + chunk0[8:]
    return put_crc(patched, base_even ^ patch_even, base_odd ^ patch_odd)


# ---------------------------------------------------------------------------
# Flit framing
# ---------------------------------------------------------------------------

def payload_slots():
    slots = []
    for chunk in range(CHUNKS_PER_FLIT):
        first = 8 if chunk == 0 else 0
        slots.extend(chunk * CHUNK_BYTES + i for i in range(first, 60))
    return slots


def frame_flit(header, payload):
    slots = payload_slots()
    if len(payload) != len(slots):
        raise ValueError(f"payload is {len(payload)} bytes, a flit holds {len(slots)}")
    flit = bytearray(CHUNKS_PER_FLIT * CHUNK_BYTES)
    flit[0:8] = header_bytes(header)
    for slot, byte in zip(slots, payload):
        flit[slot] = byte
    chunks = []
    for index in range(CHUNKS_PER_FLIT):
        chunk = bytes(flit[index * CHUNK_BYTES:(index + 1) * CHUNK_BYTES])
        chunks.append(put_crc(chunk, *chunk_crc(chunk)))
    return chunks


def beats(chunks):
    out = []
    for chunk in chunks:
        out.append(int.from_bytes(chunk[0:BEAT_BYTES], "little"))
        out.append(int.from_bytes(chunk[BEAT_BYTES:], "little"))
    return out


def fabric_chunks(payload):
    # Fabric form, with header and CRC bytes zero
    chunks = frame_flit(0, payload)
    return [chunk[0:60] + bytes(4) if index else bytes(8) + chunk[8:60] + bytes(4)
            for index, chunk in enumerate(chunks)]


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def hex_word(value, bits):
    return f"{value:0{bits // 4}x}"


def chunk_word(chunk):
    return int.from_bytes(chunk, "little")


def crc_vectors(rng):
    chunks = [bytes(CHUNK_BYTES), bytes([0xFF] * CHUNK_BYTES)]
    for bit in (0, 7, 8, 255, 256, 479):
        word = 1 << bit
        chunks.append(word.to_bytes(CHUNK_BYTES, "little"))
    for _ in range(24):
        chunks.append(bytes(rng.getrandbits(8) for _ in range(60)) + bytes(4))
    vectors = []
    for chunk in chunks:
        bare = chunk[0:60] + bytes(4)
        crc_even, crc_odd = chunk_crc(bare)
        vectors.append((crc_even, crc_odd, bare))
    return vectors


def refresh_vectors(rng):
    vectors = []
    for index in range(16):
        if index % 2:
            fixed = pack_header(type=FLIT_DATA, vc=rng.randrange(4), shared=rng.randrange(2),
                                seq=rng.randrange(256))
        else:
            fixed = pack_header(type=FLIT_CREDIT)
        payload = bytes(rng.getrandbits(8) for _ in range(52)) if index % 2 else bytes(52)
        chunk0 = header_bytes(fixed) + payload + bytes(4)
        chunk0 = put_crc(chunk0, *chunk_crc(chunk0))
        fields = pack_header(nak=rng.randrange(2), nak_id=rng.randrange(4), ack=rng.randrange(256),
                             limit0=rng.randrange(256), limit1=rng.randrange(256),
                             limit2=rng.randrange(256), limit3=rng.randrange(256),
                             shared_limit=rng.randrange(256))
        if index == 0:
            fields = REFRESH_MASK
        patched = refresh(chunk0, fields)
        vectors.append((chunk0, fields, patched))
    return vectors


def flit_payloads(rng, count):
    return [bytes(rng.getrandbits(8) for _ in range(len(payload_slots()))) for _ in range(count)]


def write_cases(directory, seed, flits):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    banner = f"// Generated by {GENERATOR} --seed {seed}"

    # One {crc_e, crc_o, chunk} per line of crc_vectors.hex
    with open(os.path.join(directory, "crc_vectors.hex"), "w") as out:
        out.write(banner + "\n")
        out.write("// word [543:528] CRC-E, [527:512] CRC-O, [511:0] chunk with CRC bytes zero\n")
        for crc_even, crc_odd, chunk in crc_vectors(rng):
            out.write(hex_word((crc_even << 528) | (crc_odd << 512) | chunk_word(chunk), 544) + "\n")

    # One {patched crc, fields, chunk 0} per line of refresh_vectors.hex
    with open(os.path.join(directory, "refresh_vectors.hex"), "w") as out:
        out.write(banner + "\n")
        out.write("// word [607:576] patched CRC-E and CRC-O, [575:512] refreshed fields,"
                  " [511:0] chunk 0 with those fields zero\n")
        for chunk0, fields, patched in refresh_vectors(rng):
            crc_even, crc_odd = get_crc(patched)
            word = (crc_even << 592) | (crc_odd << 576) | (fields << 512) | chunk_word(chunk0)
            out.write(hex_word(word, 608) + "\n")

    # Fabric chunks in flits.hex, four lines per flit
    with open(os.path.join(directory, "flits.hex"), "w") as out:
        out.write(banner + "\n")
        out.write(f"// {flits} flits, four 512-bit fabric chunks each, reserved bytes zero\n")
        for payload in flit_payloads(rng, flits):
            for chunk in fabric_chunks(payload):
                out.write(hex_word(chunk_word(chunk), 512) + "\n")


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def read_words(path):
    with open(path) as lines:
        return [int(line.strip(), 16) for line in lines if line.strip() and not line.startswith("//")]


def check(directory, corrupt=False):
    errors = []

    # Known answers
    if crc16(b"123456789", CRC_INIT) != 0x29B1:
        errors.append("crc16 of '123456789' is not 0x29b1")
    if crc16(bytes(30), CRC_INIT) != 0x2A45:
        errors.append("crc16 of 30 zero bytes is not 0x2a45")

    # CRC vectors
    crc_words = read_words(os.path.join(directory, "crc_vectors.hex"))
    if corrupt:
        crc_words[3] ^= 1 << 530
    for index, word in enumerate(crc_words):
        chunk = (word & ((1 << 512) - 1)).to_bytes(CHUNK_BYTES, "little")
        expected = ((word >> 528) & 0xFFFF, (word >> 512) & 0xFFFF)
        if chunk_crc(chunk) != expected:
            errors.append(f"crc_vectors.hex line {index}: CRC pair does not match its chunk")
        if not chunk_good(put_crc(chunk, *expected)):
            errors.append(f"crc_vectors.hex line {index}: framed chunk fails its own check")

    # Refresh vectors
    for index, word in enumerate(read_words(os.path.join(directory, "refresh_vectors.hex"))):
        chunk0 = (word & ((1 << 512) - 1)).to_bytes(CHUNK_BYTES, "little")
        fields = (word >> 512) & ((1 << 64) - 1)
        patched = ((word >> 592) & 0xFFFF, (word >> 576) & 0xFFFF)
        if fields & ~REFRESH_MASK or int.from_bytes(chunk0[0:8], "little") & REFRESH_MASK:
            errors.append(f"refresh_vectors.hex line {index}: fields outside the refreshable bits")
        if not chunk_good(chunk0):
            errors.append(f"refresh_vectors.hex line {index}: base chunk 0 fails its check")
        refreshed = refresh(chunk0, fields)
        if get_crc(refreshed) != patched or not chunk_good(refreshed):
            errors.append(f"refresh_vectors.hex line {index}: patched CRC is wrong")

    # Flits
    flit_words = read_words(os.path.join(directory, "flits.hex"))
    if len(flit_words) % CHUNKS_PER_FLIT:
        errors.append("flits.hex does not hold whole flits")
    for index, word in enumerate(flit_words):
        chunk = word.to_bytes(CHUNK_BYTES, "little")
        if any(chunk[60:64]) or (index % CHUNKS_PER_FLIT == 0 and any(chunk[0:8])):
            errors.append(f"flits.hex line {index}: reserved bytes not zero")

    # Framing round trip
    rng = random.Random(1)
    payload = bytes(rng.getrandbits(8) for _ in range(len(payload_slots())))
    header = pack_header(type=FLIT_DATA, vc=2, shared=1, seq=77, ack=76, limit0=5, shared_limit=30)
    chunks = frame_flit(header, payload)
    if unpack_header(int.from_bytes(chunks[0][0:8], "little"))["seq"] != 77:
        errors.append("header round trip lost seq")
    if not all(chunk_good(chunk) for chunk in chunks) or len(beats(chunks)) != 8:
        errors.append("framed flit fails its own check")
    bare = frame_flit(header & ~REFRESH_MASK, payload)[0]
    if refresh(bare, header) != chunks[0]:
        errors.append("refresh of a framed chunk 0 differs from framing with the fields")

    for error in errors:
        print(f"d2d_ref: {error}", file=sys.stderr)
    print(f"d2d_ref: {'FAIL' if errors else 'PASS'} ({len(errors)} errors)")
    return not errors


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Albireo-D2D flit reference model")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the vector files")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--flits", type=int, default=64)
    parser.add_argument("--check", action="store_true", help="check the vector files and exit")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="check with one CRC vector corrupted, which must fail")
    args = parser.parse_args()

    if args.check or args.selftest_bad:
        return 0 if check(args.out, corrupt=args.selftest_bad) else 1

    write_cases(args.out, args.seed, args.flits)
    return 0 if check(args.out) else 1


if __name__ == "__main__":
    sys.exit(main())
