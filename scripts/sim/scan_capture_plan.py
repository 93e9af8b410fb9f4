"""Scan loads and observed bits for the capture through the macro bypasses.

Reads the stitching report and the netlist, and writes for scan_capture_tb.sv the chain
lengths, the scan_in words of every load and the chain positions whose captured bits
must equal the bypass of a macro. Registers are named as in the RTL, and a register
that synthesis merged into another is given with the names it can have.
"""

import argparse
import random
import re
import sys

CHAINS = 16
CAPTURES = 4
ZERO = 31


def fail(message):
    print(f"FAIL scan capture plan: {message}")
    sys.exit(1)


def data_macro(bank, lane):
    return bank * 4 + lane


def meta_macro(bank):
    return 16 + bank


def nexus_macro(half):
    return 20 + half


def bits(name, value, width, first=0):
    return {f"{name}[{first + i}]": (value >> i) & 1 for i in range(width)}


# Register settings of capture k. Every macro input then comes from registers, and in
# each group the captured macros see inputs that no other macro of their width sees.
def settings(k, rows, words):
    values = {"u_mbist.mb_en": 0, "u_ingress.dw_valid": 0, "u_failover.n_valid": 0}

    # Data store: port x reads and captures bank k, pair x. With no write, the pair that
    # port 0 reads differs from an idle pair only in ce, and the pair of port 1 also in
    # its row.
    for x in range(2):
        row = rows[k][x]
        slot = ((k >> 1) << 9) | (row << 1) | (k & 1)
        values[("u_data.stage_valid[%d]" % x, "u_issue.g_side[%d].read_one_v" % x)] = 1
        values.update(bits("u_data.stage_bank", k, 2, 2 * x))
        values[f"u_data.stage_pair[{x}]"] = x
        values[f"u_issue.g_side[{x}].cur_v"] = 1
        values[f"u_issue.g_side[{x}].cur_pair"] = x
        values.update(bits(f"u_issue.g_side[{x}].cur_slot", slot, 10))

    # Metadata: the sequencer takes bank k in stage C and matcher A takes the next bank.
    # No bank writes, and every bank has its own stage W word on its data pins.
    partner = (k + 1) % 4
    for bank in range(4):
        values[f"u_meta.c_valid[{bank}]"] = int(bank in (k, partner))
        values.update(bits("u_meta.c_req", 3 if bank == k else 0, 2, 2 * bank))
        values[f"u_meta.w_valid[{bank}]"] = 0
        values.update(bits("u_meta.w_word", words[k][bank], 64, 64 * bank))

    # Nexus table: an AXI access in an odd cycle enables exactly one half, and the half
    # of the previous access is read into ingress entry k and into the AXI response.
    values["u_nexus.half_q"] = k % 2
    values["u_nexus.phase"] = 1
    values["u_nexus.axi_served"] = 0
    values["u_nexus.axi_ack"] = 1
    values[("u_regs.nexus_pending", "u_regs.nt_req")] = 1
    for channel in ("aw", "ar"):
        values[f"u_regs.{channel}_addr[2]"] = 1
        values[f"u_regs.{channel}_addr[11]"] = k % 2
    values["u_ingress.lookup_q"] = 1
    values.update(bits("u_ingress.lookup_entry", k, 2))
    return values


# Registers that take a bypass bit at the capture edge: (register, macro, bit), with
# ZERO as the macro for a bit that must be 0.
def observed(k):
    partner = (k + 1) % 4
    half = k % 2
    points = []
    for x in range(2):
        for i in range(256):
            points.append((f"u_data.rd_data[{256 * x + i}]", data_macro(k, 2 * x + i // 128), i % 128))
    for i in range(61):
        points.append((f"u_failover.n_word[{i}]", meta_macro(k), i))
    for i in range(61, 64):
        points.append((f"u_meta.n_word[{64 * partner + i}]", meta_macro(partner), i))
    for i in range(32):
        points.append((f"u_ingress.cmd_nsid[{32 * k + i}]", nexus_macro(half), i))
    for i in range(5):
        points.append((f"u_ingress.cmd_drive[{5 * k + i}]", nexus_macro(half), 32 + i))
    for i in range(32):
        points.append((f"u_regs.resp_data[{i}]", nexus_macro(half) if i < 15 else ZERO, 32 + i if i < 15 else 0))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Chains, with the register name of each flop (escapes and the synthesis suffix removed)
    position_of = {}
    lengths = [0] * CHAINS
    table = None
    try:
        report = open(arguments.chains).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.chains}: {error}")
    for line in report:
        fields = line.split()
        if fields[:2] == ["chain", "input"]:
            table = "summary"
        elif fields[:2] == ["chain", "position"]:
            table = "flops"
        elif not fields:
            continue
        elif table == "summary":
            lengths[int(fields[0])] = int(fields[3])
        elif table == "flops":
            chain, position, instance = int(fields[0]), int(fields[1]), fields[3].replace("\\", "")
            name = instance.split("$")[0]
            if name in position_of:
                fail(f"{name} twice in the chains")
            position_of[name] = (chain, position, instance)
    if min(lengths) == 0:
        fail(f"chain lengths missing in {arguments.chains}")

    # Every chain flop must be a rising-edge scan flop with only QN, so that each stage
    # inverts once and the register value is the complement of QN.
    masters = {}
    cell = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    try:
        for line in open(arguments.netlist):
            found = cell.match(line)
            if found:
                masters[found.group(2)] = found.group(1)
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    for name, (chain, position, instance) in position_of.items():
        master = masters.get(instance)
        if master is None:
            fail(f"chain {chain} position {position}: {instance} is not in {arguments.netlist}")
        if not re.match(r"SDFHx\d_ASAP7_75t_(R|L|SL)$", master):
            fail(f"chain {chain} position {position}: {instance} is a {master}")

    def locate(name):
        for candidate in (name if isinstance(name, tuple) else (name,)):
            if candidate in position_of:
                return position_of[candidate][:2]
        fail(f"no scan flop for {' or '.join(name) if isinstance(name, tuple) else name}")

    # Rows of the two reads and the stage W words, drawn until every captured word is
    # certain to differ from the others of its group
    generator = random.Random(arguments.seed)
    rows = []
    for k in range(CAPTURES):
        while True:
            first, second = generator.randrange(256), generator.randrange(256)
            if first != second and first != (~second & 0xFF):
                break
        rows.append((first, second))
    words = [[generator.getrandbits(64) for bank in range(4)] for k in range(CAPTURES)]

    # Loads: the bit shifted in at shift i of a load of S shifts ends at position S - i,
    # after S - i - 1 inversions. Positions without a setting take a constant 0 at scan_in,
    # which leaves the chain still between the set bits and keeps the shift fast.
    shifts = max(lengths)
    loads = []
    summary = []
    for k in range(CAPTURES):
        wanted = [dict() for chain in range(CHAINS)]
        for name, value in settings(k, rows, words).items():
            chain, position = locate(name)
            wanted[chain][position] = value
        vectors = []
        for i in range(shifts):
            word = 0
            for chain in range(CHAINS):
                position = shifts - i
                value = wanted[chain].get(position, (position - 1) & 1)
                word |= (value ^ ((position - 1) & 1)) << chain
            vectors.append(word)
        loads.append(vectors)
        summary.append(f"capture {k}: {sum(len(w) for w in wanted)} registers set, rows {rows[k][0]} and {rows[k][1]}")

    # Observed bits as {capture, chain, position, macro, bit}
    entries = []
    for k in range(CAPTURES):
        for name, macro, bit in observed(k):
            chain, position = locate(name)
            entries.append((k << 28) | (chain << 24) | (position << 12) | (macro << 7) | bit)
        summary.append(f"capture {k}: {len(observed(k))} registers observed")

    with open(f"{arguments.work}/lengths.hex", "w") as handle:
        handle.write("".join(f"{length:x}\n" for length in lengths))
    with open(f"{arguments.work}/load.hex", "w") as handle:
        for vectors in loads:
            handle.write("".join(f"{word:04x}\n" for word in vectors))
    with open(f"{arguments.work}/observe.hex", "w") as handle:
        handle.write("".join(f"{entry:08x}\n" for entry in entries))
    with open(f"{arguments.work}/observe_count.hex", "w") as handle:
        handle.write(f"{len(entries):x}\n")
    print(f"plan: {CAPTURES} loads of {shifts} shifts, {len(entries)} observed bits")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
