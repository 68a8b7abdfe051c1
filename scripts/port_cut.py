#!/usr/bin/env python3
"""Copy of a module with some ports turned into internal signals: inputs
tied to 0, outputs left unread. A unit that gained ports can then be proved
against the unit it replaces."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--tie", action="append", default=[], help="input to tie to 0")
    parser.add_argument("--cut", action="append", default=[], help="output to leave unread")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    end = text.index("\n);\n")
    header, body = text[:end], text[end:]
    declarations = []
    for name, direction in [(n, "input") for n in args.tie] + [(n, "output") for n in args.cut]:
        pattern = re.compile(r"^\s*%s\s+logic\s*(\[[^\]]*\])?\s*%s,?\n" % (direction, re.escape(name)), re.M)
        match = pattern.search(header)
        if not match:
            sys.exit("port_cut: no %s %s in %s" % (direction, name, args.source))
        header = header[:match.start()] + header[match.end():]
        width = match.group(1) + " " if match.group(1) else ""
        declarations.append("  logic %s%s;" % (width, name))
        if direction == "input":
            declarations.append("  assign %s = '0;" % name)
    header = re.sub(r",(\s*)$", r"\1", header)
    body = body.replace("\n);\n", "\n);\n\n" + "\n".join(declarations) + "\n", 1)
    open(args.out, "w").write(header + body)


if __name__ == "__main__":
    main()
