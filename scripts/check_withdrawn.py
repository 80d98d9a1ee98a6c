#!/usr/bin/env python3
"""Fail if any given netlist instantiates a macro that the memory release withdrew."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "always", "always_ff", "always_comb", "always_latch", "initial", "begin", "end",
    "if", "else", "case", "endcase", "for", "generate", "endgenerate", "parameter",
    "localparam", "function", "endfunction", "task", "endtask", "return", "supply0", "supply1",
    "tri", "genvar", "typedef", "enum", "struct", "import", "package", "endpackage",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
STATEMENT_START = {";", "begin", "end", "generate", "endgenerate", "else"}


def strip_comments(text):
    # comments and attributes, keeping the line count
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def is_identifier(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def skip_group(tokens, index):
    # index is at an opening parenthesis; returns the index after its match
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def instances(text):
    found = Counter()
    lines = {}
    matches = list(TOKEN.finditer(text))
    tokens = [match.group(0) for match in matches]
    previous = ";"
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if previous in STATEMENT_START and is_identifier(token) and token not in KEYWORDS:
            after = index + 1
            if after < len(tokens) and tokens[after] == "#":
                after = skip_group(tokens, after + 1)
            if after + 1 < len(tokens) and is_identifier(tokens[after]):
                following = after + 1
                if tokens[following] == "[":
                    while following < len(tokens) and tokens[following] != "]":
                        following += 1
                    following += 1
                if following < len(tokens) and tokens[following] == "(":
                    kind = token.lstrip("\\")
                    found[kind] += 1
                    if kind not in lines:
                        lines[kind] = text.count("\n", 0, matches[index].start()) + 1
                    end = skip_group(tokens, following)
                    previous = tokens[end - 1]
                    index = end
                    continue
        previous = token
        index += 1
    return found, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        try:
            text = strip_comments(path.read_text())
        except OSError as error:
            print(f"FAIL {path}: can't read it ({error.strerror})")
            failed = True
            continue
        found, lines = instances(text)
        if "module" not in text or not found:
            print(f"FAIL {path}: no module with instances found, so nothing was checked")
            failed = True
            continue
        hits = [name for name in WITHDRAWN if found[name]]
        for name in hits:
            print(f"FAIL {path}:{lines[name]}: {found[name]} instance(s) of the withdrawn {name}")
        if hits:
            failed = True
        else:
            print(f"PASS {path}: {sum(found.values())} instances of {len(found)} kinds, none withdrawn")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
