#!/usr/bin/env python3
# ============================================================
# trim.py   Netlist copy without scan outputs and box scan pins
# ============================================================
"""Copy a netlist without some output ports and box pin connections."""

import argparse
import re
import sys


def fail(message):
    sys.exit("trim: " + message)


def module_span(text, top):
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not start:
        fail("module %s not found" % top)
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail("module %s has no endmodule" % top)
    return start.start(), end.start()


def remove_port(body, port):
    name = re.escape(port)

    # Port list of the header
    header_end = body.index(");")
    header = body[:header_end]
    header, count = re.subn(r"([(,]\s*)%s\s*(?=,|$)" % name, r"\1", header, count=1)
    if count != 1:
        fail("port %s not in the module header" % port)
    header = re.sub(r"\(\s*,\s*", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*$", "", header)
    body = header + body[header_end:]

    # The output becomes a wire, or goes where a wire of that name is declared
    output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;[ \t]*\n" % name, re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % name, re.M)
    if not output.search(body):
        fail("no output declaration of %s" % port)
    if wire.search(body):
        return output.sub("", body, count=1)
    return output.sub(lambda match: "%swire%s%s;\n" % (match.group(1), match.group(2), port), body, count=1)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses after offset %d" % start)


def open_pin(body, module, pin):
    pieces = []
    done = 0
    count = 0
    for instance in re.finditer(r"^\s*\\?%s\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(" % re.escape(module), body, re.M | re.S):
        if instance.start() < done:
            continue
        end = closing_paren(body, instance.end() - 1)
        connection = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(body, instance.end(), end)
        if not connection:
            fail("instance %s of %s has no pin %s" % (instance.group(1), module, pin))
        close = closing_paren(body, connection.end() - 1)
        pieces.append(body[done:connection.end()])
        done = close
        count += 1
    if count == 0:
        fail("no instance of %s" % module)
    pieces.append(body[done:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port of the top that becomes a wire")
    parser.add_argument("--open", action="append", default=[], metavar="MODULE.PIN",
                        help="pin left open on every instance of MODULE")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start, end = module_span(text, args.top)
    body = text[start:end]
    for port in args.port:
        body = remove_port(body, port)
    for item in args.open:
        module, _, pin = item.partition(".")
        if not pin:
            fail("--open takes MODULE.PIN, not %s" % item)
        body = open_pin(body, module, pin)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
