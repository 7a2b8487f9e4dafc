#!/usr/bin/env python3
import re
import sys


def fail(message):
    print("SCAN_SHIFT FAIL: %s" % message)
    sys.exit(1)


def count_flops(netlist):
    count = 0
    with open(netlist) as source:
        for line in source:
            count += line.count(".SCD(")
    return count


def read_trace(path, chains):
    inputs = []
    outputs = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 2 or len(words[0]) != chains or len(words[1]) != chains:
                fail("unparsed line %d of %s: %s" % (number, path, line.strip()))
            inputs.append(words[0][::-1])
            outputs.append(words[1][::-1])
    return inputs, outputs


def chain_length(inputs, outputs, chain, pattern):
    """The shortest delay at which the output repeats the input, over at least pattern bits."""
    cycles = len(inputs)
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    for length in range(1, cycles - pattern + 1):
        if all(seen[cycle] == sent[cycle - length] for cycle in range(length, cycles)):
            return length
    return None


if len(sys.argv) == 3 and sys.argv[1] == "count":
    print(count_flops(sys.argv[2]))
    sys.exit(0)
if len(sys.argv) != 6 or sys.argv[1] != "lengths":
    sys.exit("usage: scan_chains.py count NETLIST | lengths TRACE CHAINS FLOPS PATTERN")

trace, chains, flops, pattern = sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5])
inputs, outputs = read_trace(trace, chains)
lengths = []
broken = []
for chain in range(chains):
    length = chain_length(inputs, outputs, chain, pattern)
    if length is None:
        unknown = sum(1 for row in outputs if row[chain] not in "01")
        print("  chain %d: the pattern did not come out intact (%d of %d outputs unknown)" % (chain, unknown, len(outputs)))
        broken.append(chain)
    else:
        print("  chain %d: %d flops, %d pattern bits out intact" % (chain, length, len(inputs) - length))
        lengths.append(length)

if broken:
    fail("pattern not intact in chain %s" % ", ".join(str(chain) for chain in broken))
total = sum(lengths)
spread = (max(lengths) - min(lengths)) / float(min(lengths))
print("chains %d, %d flops in the chains, %d scan flops in the netlist, lengths %d to %d (%.1f%% apart)" % (
    chains, total, flops, min(lengths), max(lengths), 100 * spread))
if total != flops:
    fail("the chains hold %d flops, the netlist %d scan flops" % (total, flops))
if spread > 0.10:
    fail("chain lengths are more than 10%% apart")
print("SCAN_SHIFT PASS: %d chains shift a %d-bit pattern intact" % (chains, len(inputs) - max(lengths)))
