#!/usr/bin/env python3

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    for setting in sys.argv[3:]:
        name, value = setting.split("=", 1)
        pattern = re.compile(r"^(  %s : )[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + value + ";", text)
        if count != 1:
            sys.exit("%s: constant %s found %d times" % (source, name, count))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
