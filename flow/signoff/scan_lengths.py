# ============================================================================
# scan_lengths.py     Chain lengths of the top's 48 scan ports
# ============================================================================

import re
import sys

TOP_CHAINS  = 12
BANK_CHAINS = 9
BANKS       = 4


def read_report(path, count):
    """Flip-flops and clock of each chain in a stitch report, whose
    heading line and any comment lines are skipped."""
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"scan_lengths.py: {error}")
    for line in lines:
        if line.startswith("#") or line.startswith("chain"):
            continue
        match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s", line)
        if not match:
            sys.exit(f"scan_lengths.py: unread line in {path}: {line}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan_lengths.py: {path} lists chains {sorted(chains)}, expected 0 to {count - 1}")
    for number, (clock, _flops) in chains.items():
        expected = "ring_clk" if number == count - 1 else "clk"
        if clock != expected:
            sys.exit(f"scan_lengths.py: chain {number} of {path} is on {clock}, expected {expected}")
    return chains


top_report, bank_report, output = sys.argv[1:4]
top = read_report(top_report, TOP_CHAINS)
bank = read_report(bank_report, BANK_CHAINS)

# Top chains first, then bank k's chains at 12 + 9k to 20 + 9k
lengths = [top[number][1] for number in range(TOP_CHAINS)]
for _bank_index in range(BANKS):
    lengths += [bank[number][1] for number in range(BANK_CHAINS)]

with open(output, "w") as handle:
    for length in lengths:
        handle.write(f"{length:04x}\n")
print(f"scan_lengths.py: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flip-flops")
