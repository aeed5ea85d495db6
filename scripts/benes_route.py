#!/usr/bin/env python3
"""Route a permutation of 32 positions through the Brunig-LCM Benes network."""

import argparse
import sys

POSITIONS = 32
SWITCHES = 16
DISTANCE = [4, 3, 2, 1, 0, 1, 2, 3, 4]


def switch_low(index, bit):
    """Return the lower position of switch index in a stage on bit."""
    high_part = (index >> bit) << (bit + 1)
    low_part = index & ((1 << bit) - 1)
    return high_part | low_part


def switch_of(position, bit):
    """Return the switch index that a stage on bit uses for position."""
    high_part = (position >> (bit + 1)) << bit
    low_part = position & ((1 << bit) - 1)
    return high_part | low_part


def solve(mapping, first, last, settings):
    """Set stages first..last so that input x reaches mapping[x]."""
    bit = 1 << DISTANCE[first]

    # The middle stage joins exactly two positions
    if first == last:
        for source, target in mapping.items():
            if source & bit == 0:
                settings[first][switch_of(source, DISTANCE[first])] = int(source != target)
        return

    # Give every input a side by walking the loops
    inverse = {target: source for source, target in mapping.items()}
    side = {}
    for start in sorted(mapping):
        source = start
        while source not in side:
            side[source] = 0
            side[source ^ bit] = 1
            partner_target = mapping[source ^ bit]
            source = inverse[partner_target ^ bit]

    # Set the outer stages and collect the two inner problems
    inner = [{}, {}]
    for source, target in mapping.items():
        half = side[source]
        if source & bit == 0:
            settings[first][switch_of(source, DISTANCE[first])] = half
        if target & bit == 0:
            settings[last][switch_of(target, DISTANCE[last])] = half
        inner_source = (source & ~bit) | (half * bit)
        inner_target = (target & ~bit) | (half * bit)
        inner[half][inner_source] = inner_target

    for half in (0, 1):
        solve(inner[half], first + 1, last - 1, settings)


def simulate(settings):
    """Return the position that each element reaches after the nine stages."""
    slots = list(range(POSITIONS))
    for stage, bit in enumerate(DISTANCE):
        result = list(slots)
        for index in range(SWITCHES):
            if settings[stage][index]:
                low = switch_low(index, bit)
                high = low + (1 << bit)
                result[low] = slots[high]
                result[high] = slots[low]
        slots = result
    reached = [0] * POSITIONS
    for position, element in enumerate(slots):
        reached[element] = position
    return reached


def route(destination):
    """Return the nine stage settings that send element e to destination[e]."""
    settings = [[0] * SWITCHES for _ in DISTANCE]
    solve(dict(enumerate(destination)), 0, len(DISTANCE) - 1, settings)
    if simulate(settings) != list(destination):
        raise RuntimeError("simulated routing does not match the permutation")
    return settings


def pack(settings):
    """Pack the settings into the 144-bit switch field."""
    value = 0
    for stage, row in enumerate(settings):
        for index, bit in enumerate(row):
            value |= bit << (SWITCHES * stage + index)
    return value


def entry5_destination():
    """Element 4 * (4 * (k % 2) + j) + k / 2 goes to position 4k + j."""
    destination = [0] * POSITIONS
    for slot in range(8):
        for lane in range(4):
            element = 4 * (4 * (slot % 2) + lane) + slot // 2
            destination[element] = 4 * slot + lane
    return destination


def main():
    parser = argparse.ArgumentParser(description="Route a permutation through the 32-position Benes network.")
    parser.add_argument("--entry5", action="store_true", help="print the reset settings of switch-table entry 5")
    parser.add_argument("destination", nargs="*", type=int, help="position of element 0 to 31")
    arguments = parser.parse_args()

    if arguments.entry5:
        destination = entry5_destination()
    else:
        destination = arguments.destination

    if sorted(destination) != list(range(POSITIONS)):
        parser.error("give a permutation of 0..31, or --entry5")

    print("routing %s" % " ".join(str(position) for position in destination), file=sys.stderr)
    settings = route(destination)
    print("checked by simulation of nine stages", file=sys.stderr)
    print("144'h%036x" % pack(settings))


if __name__ == "__main__":
    main()
