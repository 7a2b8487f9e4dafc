#!/usr/bin/env python3
import os
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sky130_\w+)\s+(\\\S+\s|\S+)\s*\(")
MACRO_INPUTS = re.compile(r"\.(?:addr0|addr1|din0|csb0|csb1|web0|wmask0)\((.*)\)\s*,?\s*$")


def read_blocks(path):
    block = None
    with open(path) as source:
        for line in source:
            if block is None:
                match = INSTANCE.match(line)
                if not match:
                    yield None, None, [line]
                    continue
                block = [match.group(2), match.group(3).strip(), []]
            block[2].append(line)
            if line.rstrip().endswith(");"):
                yield tuple(block)
                block = None


def net_names(text):
    return {name.strip() for name in re.findall(r"(\\\S+\s|[\w\[\]]+)", text)}


def pin_net(lines, pin):
    for line in lines:
        match = re.search(r"\.%s\((\\\S+ |[^()\s]+)\s*\)" % pin, line)
        if match:
            return match.group(1).strip()
    return None


def async_flop(source, target):
    macro_nets = set()
    for master, name, lines in read_blocks(source):
        if master and master.startswith("sky130_sram_"):
            for line in lines:
                match = MACRO_INPUTS.search(line)
                if match:
                    macro_nets |= net_names(match.group(1))
    done = None
    with open(target, "w") as out:
        for master, name, lines in read_blocks(source):
            match = re.match(r"sky130_fd_sc_hd__s?dfxtp_(\d)$", master or "")
            if not done and match and pin_net(lines, "Q") in macro_nets:
                kind = "sdfrtp" if master.startswith("sky130_fd_sc_hd__s") else "dfrtp"
                lines[0] = lines[0].replace(master, "sky130_fd_sc_hd__%s_%s" % (kind, match.group(1)))
                lines.insert(1, "    .RESET_B(rst_core_n),\n")
                done = name
            out.writelines(lines)
    return done


# The spur table's request register gets an asynchronous clear. It feeds the load enable of the port-0
# registers, not a macro pin, so only the cone walk finds it.
def async_cone(source, target):
    done = None
    with open(target, "w") as out:
        for master, name, lines in read_blocks(source):
            match = re.match(r"sky130_fd_sc_hd__s?dfxtp_(\d)$", master or "")
            if not done and match and name.startswith("\\u_regs.spur_request"):
                kind = "sdfrtp" if master.startswith("sky130_fd_sc_hd__s") else "dfrtp"
                lines[0] = lines[0].replace(master, "sky130_fd_sc_hd__%s_%s" % (kind, match.group(1)))
                lines.insert(1, "    .RESET_B(rst_core_n),\n")
                done = name
            out.writelines(lines)
    return done


def swap_buffer(source, target, replacement):
    done = None
    with open(target, "w") as out:
        for master, name, lines in read_blocks(source):
            if not done and master == "sky130_fd_sc_hd__buf_2" and pin_net(lines, "A"):
                lines[0] = lines[0].replace(master, replacement)
                done = name
            out.writelines(lines)
    return done


def banned_cell(source, target):
    return swap_buffer(source, target, "sky130_fd_sc_hd__buf_16")


def delay_cell(source, target):
    return swap_buffer(source, target, "sky130_fd_sc_hd__clkdlybuf4s50_1")


def cut_chain(source, target):
    done = None
    with open(target, "w") as out:
        for master, name, lines in read_blocks(source):
            if not done and master and master.startswith("sky130_fd_sc_hd__sdf") and "scan" not in name:
                net = pin_net(lines, "SCD")
                if net:
                    for index, line in enumerate(lines):
                        lines[index] = line.replace(".SCD(%s" % net, ".SCD(1'b0", 1)
                    done = name
            out.writelines(lines)
    return done


# A clock gate that synthesis inferred (the RTL's gates sit in clock_gate wrappers, named u_cell) loses
# its scan enable, as if the scan stage had not wired it: its registers then stop in shift.
def closed_gate(source, target):
    done = None
    with open(target, "w") as out:
        for master, name, lines in read_blocks(source):
            if not done and master and master.startswith("sky130_fd_sc_hd__sdlclkp") and "u_cell" not in name:
                net = pin_net(lines, "SCE")
                if net:
                    for index, line in enumerate(lines):
                        lines[index] = line.replace(".SCE(%s" % net, ".SCE(1'b0", 1)
                    done = name
            out.writelines(lines)
    return done


FAULTS = {"async_flop": async_flop, "async_cone": async_cone, "banned_cell": banned_cell, "delay_cell": delay_cell, "cut_chain": cut_chain,
          "closed_gate": closed_gate}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit("usage: make_bad_netlist.py {%s} SOURCE TARGET" % ",".join(FAULTS))
changed = FAULTS[sys.argv[1]](sys.argv[2], sys.argv[3] + ".tmp")
if not changed:
    os.remove(sys.argv[3] + ".tmp")
    sys.exit("%s: no instance to change in %s" % (sys.argv[1], sys.argv[2]))
os.replace(sys.argv[3] + ".tmp", sys.argv[3])
print("%s: changed %s" % (sys.argv[1], changed))
