#!/usr/bin/env python3
# Mutant copies of the filter and volume unit

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = os.path.join(ROOT, "rtl", "ame_filter_volume.sv")

LOAD = re.compile(
    r"(    if \(window_phase\[RAMP_SOURCE_TIME % W\]\) begin\n"
    r"      gain_source <= [^\n]*\n)"
    r"(      target      <= slot_volume\[tag_slot\[RAMP_SOURCE_STAGE\]\];\n)"
    r"(    end\n  end\n)"
)

# Load enable of target in each copy, while gain_source keeps the design's
CONDITIONS = {
    "inverted": "!window_phase[RAMP_SOURCE_TIME % W]",
    "moved": "window_phase[(RAMP_SOURCE_TIME + 2) % W]",
}


def mutate(text, variant):
    matches = LOAD.findall(text)
    if len(matches) != 1:
        sys.exit(f"mutant_copy: expected one load of gain_source and target, found {len(matches)}")

    # Split target off the shared load and give it its own enable
    target_load = (
        "\n  always_ff @(posedge clk) begin\n"
        f"    if ({CONDITIONS[variant]}) begin\n"
        "      target <= slot_volume[tag_slot[RAMP_SOURCE_STAGE]];\n"
        "    end\n  end\n"
    )
    text = LOAD.sub(lambda match: match.group(1) + match.group(3) + target_load, text)

    # Rename the module so that both copies can be read together
    text, renamed = re.subn(r"^module ame_filter_volume\b", "module ame_filter_volume_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit("mutant_copy: module ame_filter_volume not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(CONDITIONS))
    parser.add_argument("output")
    args = parser.parse_args()

    with open(SOURCE) as source:
        text = mutate(source.read(), args.variant)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"mutant_copy: wrote {args.output} ({args.variant} target load)")


if __name__ == "__main__":
    main()
