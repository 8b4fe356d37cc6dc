#!/usr/bin/env python3
"""Reset removal for a bad-input copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy an RTL file with the reset branch of one register taken out, "
                    "so that the four-state check can be seen to fail")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # Replace "if (reset) reg <= 0; else [if (enable)] reg <= value;" by its
    # functional branch alone, with or without begin and end
    name = re.escape(arguments.register)
    pattern = re.compile(
        r"if \([^;]*?\)\s*(?:begin\s*)?" + name + r"\s*<=\s*1'b0;\s*(?:end\s*)?else\s*"
        r"(?P<rest>(?:if \([^;]*?\)\s*)?(?:begin\s*)?" + name + r"\s*<=[^;]*;(?:\s*end)?)")
    edited, count = pattern.subn(lambda match: match.group("rest"), text)
    if count != 1:
        print(f"found {count} reset branches of {arguments.register} in {arguments.source}, expected 1")
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(edited)
    print(f"wrote {arguments.copy} with the reset of {arguments.register} taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
