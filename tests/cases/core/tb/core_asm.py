#!/usr/bin/env python3
"""Assemble a test program of the core and write it as a SystemVerilog header."""

import argparse
import pathlib
import re
import sys

ALU = {"add": 0, "sub": 1, "and": 2, "or": 3, "xor": 4, "sll": 5, "srl": 6,
       "sra": 7, "slt": 8, "sltu": 9, "mul": 10, "lui": 11}
BRANCH = {"beq": 0, "bne": 1, "blt": 2, "bge": 3, "bltu": 4, "bgeu": 5}

# Code is placed at three bases that fall into the same cache sets, so the
# instruction cache evicts lines on every pass of the outer loop.
SOURCE = """
.org 0x0000
        ld   r7, 0x400(r0)
        addi r1, r0, 2
        addi r2, r0, 0x3100
        st   r1, 0(r2)
outer:  addi r1, r0, 0x1000
        addi r2, r0, 0x2000
        addi r3, r0, 24
        addi r4, r0, 0
        addi r5, r0, 1
loop:   ld   r6, 0(r1)
        add  r4, r4, r6
        mul  r6, r6, r4
        xor  r5, r5, r6
        st   r4, 0(r2)
        add  r1, r1, r7
        add  r2, r2, r7
        addi r3, r3, -1
        bne  r3, r0, loop
        jal  r6, shifts
        jal  r6, conflicts
        addi r2, r0, 0x3100
        ld   r1, 0(r2)
        addi r1, r1, -1
        st   r1, 0(r2)
        bne  r1, r0, outer
        addi r2, r0, 0x3200
        st   r4, 0(r2)
        add  r2, r2, r7
        st   r5, 0(r2)
        halt

.org 0x0800
shifts: addi r2, r0, 0x3000
        slli r3, r5, 5
        st   r3, 0(r2)
        add  r2, r2, r7
        srai r3, r5, 3
        st   r3, 0(r2)
        add  r2, r2, r7
        srli r3, r5, 3
        st   r3, 0(r2)
        add  r2, r2, r7
        slt  r3, r5, r4
        st   r3, 0(r2)
        add  r2, r2, r7
        sltu r3, r5, r4
        st   r3, 0(r2)
        add  r2, r2, r7
        sub  r3, r4, r5
        st   r3, 0(r2)
        add  r2, r2, r7
        lui  r3, 0x1234
        ori  r3, r3, 0x5678
        st   r3, 0(r2)
        add  r2, r2, r7
        and  r3, r4, r5
        xori r3, r3, 0x0f0f
        st   r3, 0(r2)
        add  r2, r2, r7
        or   r3, r4, r5
        andi r3, r3, 0x7ff0
        sltui r1, r3, 0x100
        slti r3, r5, -7
        sll  r1, r1, r7
        or   r3, r3, r1
        st   r3, 0(r2)
        add  r2, r2, r7
        addi r3, r0, 0
        bge  r5, r4, skip1
        addi r3, r3, 1
skip1:  bltu r5, r4, skip2
        addi r3, r3, 2
skip2:  beq  r4, r4, skip3
        addi r3, r3, 4
skip3:  blt  r4, r5, skip4
        addi r3, r3, 8
skip4:  bgeu r4, r5, skip5
        addi r3, r3, 16
skip5:  st   r3, 0(r2)
        jalr r0, r6, 0

.org 0x6000
conflicts:
        addi r1, r0, 0x4000
        st   r5, 0(r1)
        ld   r2, 0(r1)
        addi r1, r0, 0x4800
        st   r4, 0(r1)
        ld   r3, 0(r1)
        add  r2, r2, r3
        addi r1, r0, 0x5000
        st   r2, 0(r1)
        ld   r3, 0(r1)
        addi r1, r0, 0x4000
        ld   r2, 0(r1)
        sub  r3, r3, r2
        add  r1, r1, r7
        st   r3, 0(r1)
        ld   r2, 0(r1)
        muli r1, r7, 10
        addi r1, r1, 0x3000
        st   r2, 0(r1)
        jalr r0, r6, 0
"""


# Shift program of the CI block, which has XLEN 12 and registers r1 to r3.
# Every result goes to a slot of its own, indexed by the amount within the
# group of its mnemonic, and the groups follow the order of SHIFT_GROUPS.
SHIFT_XLEN = 12
SHIFT_AMOUNTS = 4 * SHIFT_XLEN + 1
SHIFT_GROUPS = ("sll", "srl", "sra", "slli", "srli", "srai")
SHIFT_VALUE_ADDR = 0x7F0
SHIFT_RESULT_BASE = 0x800
SHIFT_GROUP_BYTES = 0x100


def shift_source():
    # r1 is reloaded before every register shift, because it also forms the
    # slot address
    lines = [".org 0x0000",
             "        addi r2, r0, 0"]
    for group, name in enumerate(SHIFT_GROUPS[:3]):
        base = SHIFT_RESULT_BASE + group * SHIFT_GROUP_BYTES
        label = "regs:" if group == 0 else ""
        lines += [f"{label:8}ld   r1, {SHIFT_VALUE_ADDR:#x}(r0)",
                  f"        {name:4} r3, r1, r2",
                  "        add  r1, r2, r2",
                  "        add  r1, r1, r1",
                  f"        st   r3, {base:#x}(r1)"]
    lines += ["        addi r2, r2, 1",
              f"        addi r3, r0, {SHIFT_AMOUNTS}",
              "        bne  r2, r3, regs",
              f"        ld   r1, {SHIFT_VALUE_ADDR:#x}(r0)"]
    for group, name in enumerate(SHIFT_GROUPS[3:], start=3):
        base = SHIFT_RESULT_BASE + group * SHIFT_GROUP_BYTES
        for amount in range(SHIFT_AMOUNTS):
            lines += [f"        {name:4} r3, r1, {amount}",
                      f"        st   r3, {base + 4 * amount:#x}(r0)"]
    lines.append("        halt")
    return "\n".join(lines) + "\n"


def register(text):
    match = re.fullmatch(r"r(\d+)", text)
    if not match or int(match.group(1)) > 31:
        raise ValueError(f"bad register {text}")
    return int(match.group(1))


def immediate(text, bits, labels=None, pc=None):
    if labels is not None and text in labels:
        value = (labels[text] - pc) // 4
    else:
        value = int(text, 0)
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"immediate {text} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def encode(op, rd, rs, low):
    return (op << 26) | (rd << 21) | (rs << 16) | low


def assemble_line(mnemonic, args, labels, pc):
    if mnemonic == "halt":
        return 0x3F << 26
    if mnemonic == "lui":
        rd, imm = args
        return encode(0x10 | ALU["lui"], register(rd), 0, immediate(imm, 16))
    if mnemonic in ALU:
        rd, rs1, rs2 = (register(a) for a in args)
        return encode(ALU[mnemonic], rd, rs1, rs2 << 11)
    if mnemonic.endswith("i") and mnemonic[:-1] in ALU:
        rd, rs1, imm = args
        return encode(0x10 | ALU[mnemonic[:-1]], register(rd), register(rs1), immediate(imm, 16))
    if mnemonic in ("ld", "st"):
        reg, memory = args
        offset, base = re.fullmatch(r"(.+)\((r\d+)\)", memory).groups()
        op = 0x20 if mnemonic == "ld" else 0x21
        return encode(op, register(reg), register(base), immediate(offset, 16))
    if mnemonic == "jal":
        rd, target = args
        return (0x22 << 26) | (register(rd) << 21) | immediate(target, 21, labels, pc)
    if mnemonic == "jalr":
        rd, rs1, imm = args
        return encode(0x23, register(rd), register(rs1), immediate(imm, 16))
    if mnemonic in BRANCH:
        rs1, rs2, target = args
        return encode(0x30 | BRANCH[mnemonic], register(rs2), register(rs1),
                      immediate(target, 16, labels, pc))
    raise ValueError(f"unknown mnemonic {mnemonic}")


def parse(source):
    lines = []
    labels = {}
    pc = 0
    for text in source.splitlines():
        text = text.split("#")[0].strip()
        if not text:
            continue
        if text.startswith(".org"):
            pc = int(text.split()[1], 0)
            continue
        match = re.match(r"(\w+):\s*(.*)", text)
        if match:
            labels[match.group(1)] = pc
            text = match.group(2)
            if not text:
                continue
        mnemonic, _, rest = text.partition(" ")
        args = [a.strip() for a in rest.split(",")] if rest.strip() else []
        lines.append((pc, mnemonic, args))
        pc += 4
    return lines, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--program", choices=("smoke", "shift"), default="smoke")
    options = parser.parse_args()

    source = shift_source() if options.program == "shift" else SOURCE
    lines, labels = parse(source)
    words = [(pc, assemble_line(m, a, labels, pc)) for pc, m, a in lines]

    option = "" if options.program == "smoke" else f" --program {options.program}"
    out = [f"// Generated by core_asm.py{option} from its own source text. Do not edit."]
    if options.program == "shift":
        out += [f"localparam int SHIFT_AMOUNTS = {SHIFT_AMOUNTS};",
                f"localparam int SHIFT_VALUE_ADDR = 32'h{SHIFT_VALUE_ADDR:04x};",
                f"localparam int SHIFT_RESULT_BASE = 32'h{SHIFT_RESULT_BASE:04x};",
                f"localparam int SHIFT_GROUP_BYTES = 32'h{SHIFT_GROUP_BYTES:04x};"]
    out += [f"localparam int PROG_WORDS = {len(words)};",
            "localparam logic [31:0] PROG_ADDR [PROG_WORDS] = '{"]
    out.append(",\n".join(f"  32'h{pc:08x}" for pc, _ in words))
    out.append("};")
    out.append("localparam logic [31:0] PROG_DATA [PROG_WORDS] = '{")
    out.append(",\n".join(f"  32'h{word:08x}" for _, word in words))
    out.append("};")
    options.output.write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
