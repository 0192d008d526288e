#!/usr/bin/env python3
"""Static band schedule of the dereverberator core, with its proofs."""

import argparse
import sys

# operation kinds, as encoded in the table
OP_NONE, OP_PX, OP_EX, OP_K, OP_G, OP_P, OP_Z = range(7)
KIND_NAMES = {OP_PX: "PX", OP_EX: "EX", OP_K: "K", OP_G: "G", OP_P: "P", OP_Z: "Z"}

P_BANKS = 9
G_BANK = (9, 10)
WORDS_PER_BANK = 16
ACC_LOOP = 3
TERMS = 16

# event times relative to the table row (the cycle the row is read)
T_RD_PX = 2      # sram read of a P x / error operand
T_VREG = 4       # operand muxes read the vector registers
T_RD_PRE = 8     # sram read of a preload (issue + 3)
T_PRE_SEL = 10   # preload mux reads y or bank data
T_SCALE = 13     # scale mux reads r, w, sinv
T_WR = 19        # sram write, vector register value visible
VREG_LAG = T_WR - T_VREG  # result of row r usable by the operand of row r + 15

# gain path, relative to the cycle S in which all 16 u values are present
GAIN_X_LAST = 16
GAIN_LAML_A = 35
GAIN_A_READY = 39
RECIP_MAX = 20
R_VALID = GAIN_A_READY + RECIP_MAX + 1
W_VALID = R_VALID + 5

# history fetch: request to last word, and last word to lamL written
HIST_LAT = 22
PW_LAT = 22


def word_list():
    return [(a, b) for a in range(16) for b in range(a, 16)]


class Schedule:
    def __init__(self, lanes, length, px_base):
        self.lanes = lanes
        self.length = length
        self.px_base = px_base
        self.grid = [[None] * length for _ in range(lanes)]
        self.pmap = {}
        self.sums = []


def place_sums(sched):
    """Round-robin the 16 row sums and the two error sums over lane phases."""
    lanes = sched.lanes
    channels = [(k % lanes, k // lanes) for k in range(ACC_LOOP * lanes)]
    sums = [(OP_PX, i) for i in range(16)] + [(OP_EX, d) for d in range(2)]
    for number, (kind, index) in enumerate(sums):
        lane, phase = channels[number % len(channels)]
        turn = number // len(channels)
        first = sched.px_base + phase + ACC_LOOP * TERMS * turn
        rows = [first + ACC_LOOP * j for j in range(TERMS)]
        if rows[-1] >= sched.length:
            return False
        for j, row in enumerate(rows):
            sched.grid[lane][row] = (kind, index, j)
        sched.sums.append((kind, index, lane, rows))
    return True


def px_word(i, j):
    return (min(i, j), max(i, j))


def color_banks(sched):
    """Give every P word a bank so that no cycle reads one bank twice."""
    length = sched.length
    reads = {}
    for lane in range(sched.lanes):
        for row in range(length):
            op = sched.grid[lane][row]
            if op and op[0] == OP_PX:
                reads.setdefault((row + T_RD_PX) % length, []).append(px_word(op[1], op[2]))
    neighbours = {w: set() for w in word_list()}
    for words in reads.values():
        for w in words:
            neighbours[w].update(x for x in words if x != w)
    load = [0] * P_BANKS
    bank = {}
    order = sorted(word_list(), key=lambda w: (-len(neighbours[w]), w))
    for w in order:
        taken = {bank[x][0] for x in neighbours[w] if x in bank}
        free = [b for b in range(P_BANKS) if b not in taken and load[b] < WORDS_PER_BANK]
        if not free:
            return False
        choice = min(free, key=lambda b: (load[b], b))
        bank[w] = (choice, load[choice])
        load[choice] += 1
    sched.pmap = bank
    return True


def gain_start(sched):
    """Cycle (relative to the slot) in which the last u value is present."""
    last = max(rows[-1] for kind, _, _, rows in sched.sums if kind == OP_PX)
    return last + T_WR


def place_updates(sched):
    """Greedy list schedule of the update phase of the previous band."""
    length = sched.length
    busy = [[False] * length for _ in range(P_BANKS + 2)]
    for lane in range(sched.lanes):
        for row in range(length):
            op = sched.grid[lane][row]
            if op is None:
                continue
            if op[0] == OP_PX:
                bank = sched.pmap[px_word(op[1], op[2])][0]
            else:
                bank = G_BANK[op[1]]
            t = (row + T_RD_PX) % length
            if busy[bank][t]:
                return False
            busy[bank][t] = True

    start = gain_start(sched) - length
    r_ready = start + R_VALID
    w_ready = start + W_VALID
    k_row = {}
    pending = [(OP_K, i, 0) for i in range(16)]
    pending += [(OP_Z, 0, 0), (OP_Z, 1, 0)]
    ops = [(OP_P, i, j) for i in range(16) for j in range(i, 16)]
    ops += [(OP_G, d, j) for j in range(16) for d in range(2)]
    # rows of k_i drive the P and G ops; spread them by row index
    ops.sort(key=lambda op: (op[1] if op[0] == OP_P else op[2], op[0]))
    pending += ops
    z_rows = []
    for row in range(length):
        for lane in range(sched.lanes):
            if sched.grid[lane][row] is not None:
                continue
            for op in pending:
                kind, a, b = op
                home = home_lane(op, sched.lanes)
                if home is not None and lane != home:
                    continue
                if kind == OP_K:
                    if row + T_SCALE < r_ready:
                        continue
                elif kind == OP_Z:
                    if row + T_SCALE < w_ready or (a == 1 and not z_rows) or row in z_rows:
                        continue
                else:
                    need = a if kind == OP_P else b
                    if need not in k_row or row < k_row[need] + VREG_LAG:
                        continue
                    bank = sched.pmap[(a, b)][0] if kind == OP_P else G_BANK[a]
                    t_rd = (row + T_RD_PRE) % length
                    t_wr = (row + T_WR) % length
                    if t_rd == t_wr or busy[bank][t_rd] or busy[bank][t_wr]:
                        continue
                    busy[bank][t_rd] = True
                    busy[bank][t_wr] = True
                if kind == OP_K:
                    k_row[a] = row
                if kind == OP_Z:
                    z_rows.append(row)
                sched.grid[lane][row] = op
                pending.remove(op)
                break
    return not pending


def home_lane(op, lanes):
    """Lane that must run op, or the lane itself where any will do.

    Each u, e and k value is written by one lane only, and a lane reads u_j
    only for j = lane (mod lanes), which keeps the vector register muxes small.
    """
    kind, a, b = op
    if kind == OP_PX or kind == OP_K:
        return a % lanes
    if kind == OP_EX:
        return (16 + a) % lanes
    if kind == OP_P:
        return b % lanes
    return None


def build(lanes):
    lower = -(-(16 * 16 + 32 + 16 + 32 + 136 + 2) // lanes)
    for length in range(lower, lower + 120):
        for px_base in range(0, 40):
            sched = Schedule(lanes, length, px_base)
            if not place_sums(sched) or not color_banks(sched):
                continue
            if place_updates(sched):
                return sched
    return None


def flip_map(sched, word):
    """Move one P word onto the bank of its neighbour (for the self-test)."""
    words = word_list()
    a = words[word]
    b = words[(word + 1) % len(words)]
    sched.pmap[a], sched.pmap[b] = (sched.pmap[b][0], sched.pmap[a][1]), sched.pmap[b]


class Proof:
    def __init__(self, lanes):
        self.lanes = lanes
        self.failures = []

    def check(self, ok, text):
        if not ok:
            self.failures.append(text)


def events(sched):
    """All timed events of one slot: (time, resource, note)."""
    out = []
    for lane in range(sched.lanes):
        for row in range(sched.length):
            op = sched.grid[lane][row]
            if op is None:
                continue
            kind, a, b = op
            name = "%s(%d,%d) lane %d row %d" % (KIND_NAMES[kind], a, b, lane, row)
            if kind == OP_PX:
                out.append((row + T_RD_PX, ("bank", sched.pmap[px_word(a, b)][0]), name))
            elif kind == OP_EX:
                out.append((row + T_RD_PX, ("bank", G_BANK[a]), name))
            elif kind in (OP_P, OP_G):
                bank = sched.pmap[(a, b)][0] if kind == OP_P else G_BANK[a]
                out.append((row + T_RD_PRE, ("bank", bank), name))
                out.append((row + T_WR, ("bank", bank), name))
            elif kind == OP_Z:
                out.append((row + T_WR, ("zout", 0), name))
            if kind in (OP_PX, OP_EX, OP_K, OP_P, OP_G, OP_Z) and (
                    kind not in (OP_PX, OP_EX) or b == TERMS - 1):
                out.append((row + T_WR, ("result", lane), name))
    return out


def prove(sched):
    proof = Proof(sched.lanes)
    length = sched.length
    grid = sched.grid

    # operation count and address map
    count = {}
    for lane in range(sched.lanes):
        for row in range(length):
            op = grid[lane][row]
            if op:
                count[op] = count.get(op, 0) + 1
    want = [(OP_PX, i, j) for i in range(16) for j in range(16)]
    want += [(OP_EX, d, j) for d in range(2) for j in range(16)]
    want += [(OP_K, i, 0) for i in range(16)] + [(OP_Z, d, 0) for d in range(2)]
    want += [(OP_G, d, j) for d in range(2) for j in range(16)]
    want += [(OP_P, i, j) for i in range(16) for j in range(i, 16)]
    for op in want:
        proof.check(count.get(op) == 1, "operation %s issued %s times" % (op, count.get(op, 0)))
    proof.check(len(count) == len(want), "unexpected operations in the table")
    slots = {}
    for w, (bank, addr) in sched.pmap.items():
        proof.check(0 <= bank < P_BANKS and 0 <= addr < WORDS_PER_BANK, "word %s off the map" % (w,))
        proof.check((bank, addr) not in slots, "words %s and %s share a location" % (w, slots.get((bank, addr))))
        slots[(bank, addr)] = w
    proof.check(len(sched.pmap) == 136, "map does not hold 136 words")

    # lanes of the u, e and k writers and of the u readers
    for lane in range(sched.lanes):
        for row in range(length):
            op = grid[lane][row]
            if op:
                home = home_lane(op, sched.lanes)
                proof.check(home is None or home == lane, "%s on lane %d, not %s" % (op, lane, home))

    # accumulate loop: terms of one sum exactly 3 cycles apart on one lane
    for lane in range(sched.lanes):
        where = {}
        for row in range(length):
            op = grid[lane][row]
            if op and op[0] in (OP_PX, OP_EX):
                where.setdefault(op[:2], []).append((op[2], row))
        for key, terms in where.items():
            terms.sort(key=lambda t: t[1])
            proof.check([t[0] for t in terms] == list(range(TERMS)), "sum %s out of order" % (key,))
            for (_, r0), (_, r1) in zip(terms, terms[1:]):
                proof.check(r1 - r0 == ACC_LOOP, "sum %s terms %d apart" % (key, r1 - r0))
    sums_on = {}
    for lane in range(sched.lanes):
        for row in range(length):
            op = grid[lane][row]
            if op and op[0] in (OP_PX, OP_EX):
                sums_on.setdefault(op[:2], set()).add(lane)
    for key, lanes in sums_on.items():
        proof.check(len(lanes) == 1, "sum %s split over lanes" % (key,))

    # bank ports, the output port and the lane result ports, modulo the slot
    ev = events(sched)
    seen = {}
    for t, resource, name in ev:
        key = (t % length, resource)
        if resource[0] == "result":
            continue
        proof.check(key not in seen, "%s: %s and %s at cycle %d" % (resource, seen.get(key), name, t % length))
        seen[key] = name
    first = min(t for t, _, _ in ev)
    last = max(t for t, _, _ in ev)
    drain = max(0, last - length - first + 1)

    # operand readiness and double buffers, times relative to the P x slot of band n
    row_of = {}
    for lane in range(sched.lanes):
        for row in range(length):
            op = grid[lane][row]
            if op:
                row_of.setdefault(op, row)
    u_done = {i: row_of[(OP_PX, i, TERMS - 1)] + T_WR for i in range(16)}
    e_done = {d: row_of[(OP_EX, d, TERMS - 1)] + T_WR for d in range(2)}
    start = gain_start(sched)
    proof.check(start == max(u_done.values()), "gain start")
    gain_free = start + W_VALID
    px_rows = [row_of[(OP_PX, i, j)] for i in range(16) for j in range(16)]
    ex_rows = [row_of[(OP_EX, d, j)] for d in range(2) for j in range(16)]
    x_reads = [r + T_VREG for r in px_rows + ex_rows] + [start + GAIN_X_LAST]
    y_reads = [row_of[(OP_EX, d, 0)] + T_PRE_SEL for d in range(2)]
    laml_reads = [start + GAIN_LAML_A, start + R_VALID]
    refill = gain_free + 1
    for name, reads in (("x", x_reads), ("y", y_reads), ("lamL", laml_reads)):
        proof.check(max(reads) < refill, "%s of band n read at %d, refilled at %d" % (name, max(reads), refill))
    fetch_ready = gain_free + 1 + HIST_LAT + PW_LAT - length
    proof.check(fetch_ready <= length, "band n+2 loaded at %d, after its slot starts at %d" % (fetch_ready, length))

    k_done = {i: length + row_of[(OP_K, i, 0)] + T_WR for i in range(16)}
    u_reads = [length + row_of[(OP_K, i, 0)] + T_VREG for i in range(16)]
    u_reads += [length + row_of[(OP_P, i, j)] + T_VREG for i in range(16) for j in range(i, 16)]
    u_reads += [start + GAIN_X_LAST]
    u_first_write = 2 * length + min(u_done.values()) - 1
    proof.check(max(u_reads) < u_first_write, "u of band n read at %d, band n+2 writes at %d" % (max(u_reads), u_first_write))
    for i in range(16):
        proof.check(u_done[i] <= length + row_of[(OP_K, i, 0)] + T_VREG, "u_%d not ready for k" % i)
    for i in range(16):
        for j in range(i, 16):
            r = length + row_of[(OP_P, i, j)]
            proof.check(u_done[j] <= r + T_VREG, "u_%d not ready for P(%d,%d)" % (j, i, j))
            proof.check(k_done[i] <= r + T_VREG, "k_%d not ready for P(%d,%d)" % (i, i, j))
    for d in range(2):
        for j in range(16):
            r = length + row_of[(OP_G, d, j)]
            proof.check(k_done[j] <= r + T_VREG, "k_%d not ready for G(%d,%d)" % (j, d, j))
            proof.check(e_done[d] <= r + T_VREG, "e_%d not ready for G(%d,%d)" % (d, d, j))
    e_reads = [length + row_of[(OP_G, d, j)] + T_VREG for d in range(2) for j in range(16)]
    e_reads += [length + row_of[(OP_Z, d, 0)] + T_VREG for d in range(2)]
    proof.check(max(e_reads) < 2 * length + min(e_done.values()) - 1, "e of band n overwritten while read")
    k_reads = [length + row_of[(op, a, b)] + T_VREG for op, a, b in row_of if op in (OP_P, OP_G)]
    proof.check(max(k_reads) < 2 * length + min(k_done.values()) - 1, "k of band n overwritten while read")
    for i in range(16):
        proof.check(start + R_VALID <= length + row_of[(OP_K, i, 0)] + T_SCALE, "r not ready for k_%d" % i)
    scale_reads = [length + row_of[(OP_K, i, 0)] + T_SCALE for i in range(16)]
    scale_reads += [length + row_of[(OP_Z, d, 0)] + T_SCALE for d in range(2)]
    proof.check(max(scale_reads) < 2 * length + start + R_VALID - 1, "r or w of band n overwritten while read")
    for d in range(2):
        proof.check(start + W_VALID <= length + row_of[(OP_Z, d, 0)] + T_SCALE, "w not ready for z_%d" % d)
        proof.check(e_done[d] <= length + row_of[(OP_Z, d, 0)] + T_VREG, "e_%d not ready for z" % d)
    proof.check(row_of[(OP_Z, 0, 0)] < row_of[(OP_Z, 1, 0)], "z_1 ahead of z_0")
    proof.check(W_VALID < length, "gain path longer than a slot")
    proof.check(all(r + T_RD_PX >= 0 for r in px_rows), "read before the slot")

    sched.drain = drain
    sched.last_update = max(row_of[op] for op in row_of if op[0] in (OP_K, OP_G, OP_P, OP_Z))
    sched.fetch_ready = fetch_ready
    sched.gain_free = gain_free
    return proof


def encode(op):
    if op is None:
        return 0
    kind, a, b = op
    return (kind << 8) | (a << 4) | b


def write_package(path, schedules):
    lines = ["// generated by scripts/gen_schedule.py, do not edit", "", "package schedule_pkg;", ""]
    lines.append("  localparam int OP_W = 11;")
    for name, value in (("OP_NONE", OP_NONE), ("OP_PX", OP_PX), ("OP_EX", OP_EX), ("OP_K", OP_K),
                        ("OP_G", OP_G), ("OP_P", OP_P), ("OP_Z", OP_Z)):
        lines.append("  localparam logic [2:0] %s = 3'd%d;" % (name, value))
    lines.append("")
    for lanes, sched in sorted(schedules.items()):
        width = 11 * lanes
        lines.append("  // %d lanes" % lanes)
        lines.append("  localparam int SLOT_L%d = %d;" % (lanes, sched.length))
        lines.append("  localparam int LAST_L%d = %d;" % (lanes, sched.last_update + 1))
        lines.append("  localparam int DRAIN_L%d = %d;" % (lanes, sched.drain))
        rows = []
        for row in range(sched.length):
            value = 0
            for lane in range(lanes):
                value |= encode(sched.grid[lane][row]) << (11 * lane)
            rows.append("%d'h%0*x" % (width, (width + 3) // 4, value))
        lines.append("  localparam logic [%d:0] TABLE_L%d [0:%d] = '{" % (width - 1, lanes, sched.length - 1))
        for start in range(0, len(rows), 6):
            chunk = ", ".join(rows[start:start + 6])
            tail = "," if start + 6 < len(rows) else ""
            lines.append("    " + chunk + tail)
        lines.append("  };")
        cells = []
        for a in range(16):
            for b in range(16):
                if a <= b:
                    bank, addr = sched.pmap[(a, b)]
                    cells.append("8'h%x%x" % (bank, addr))
                else:
                    cells.append("8'h00")
        lines.append("  localparam logic [7:0] PMAP_L%d [0:255] = '{" % lanes)
        for start in range(0, 256, 16):
            tail = "," if start + 16 < 256 else ""
            lines.append("    " + ", ".join(cells[start:start + 16]) + tail)
        lines.append("  };")
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="rtl/schedule_pkg.sv", help="package to write")
    parser.add_argument("--lanes", type=int, nargs="*", default=[2, 3, 4])
    parser.add_argument("--swap-bank", type=int, metavar="WORD",
                        help="self-test: move P word WORD onto its neighbour's bank before the proofs")
    parser.add_argument("--dry-run", action="store_true", help="prove only, write nothing")
    args = parser.parse_args()

    schedules = {}
    failed = False
    for lanes in args.lanes:
        sched = build(lanes)
        if sched is None:
            print("lanes %d: no schedule found" % lanes)
            failed = True
            continue
        if args.swap_bank is not None:
            flip_map(sched, args.swap_bank)
        proof = prove(sched)
        px = 16 * 16 + 32
        print("lanes %d: %d cycles a band (P x from row %d, drain %d, last update row %d, "
              "next band loaded at %d, %d lane ops)"
              % (lanes, sched.length, sched.px_base, sched.drain, sched.last_update,
                 sched.fetch_ready, px + 16 + 32 + 136 + 2))
        frame = 32 * sched.length + sched.last_update + 1 + sched.drain
        print("lanes %d: about %d cycles a frame from the first band start" % (lanes, frame))
        for text in proof.failures[:20]:
            print("lanes %d: FAIL %s" % (lanes, text))
        if proof.failures:
            print("lanes %d: %d proofs failed" % (lanes, len(proof.failures)))
            failed = True
        else:
            print("lanes %d: bank ports, operand hazards and accumulate spacing proven" % lanes)
        schedules[lanes] = sched
    if failed:
        return 1
    if not args.dry_run:
        write_package(args.out, schedules)
    return 0


if __name__ == "__main__":
    sys.exit(main())
