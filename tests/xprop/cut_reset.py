#!/usr/bin/env python3
"""Tie the D input of a partition netlist's reset register to 1."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the register that takes rst_n, by its synthesized name
instance = re.compile(r'(\\rst_n_q\$\S*\s*\((?:(?!\);).)*?\.D\()([^)]*)(\))', re.S)
cut, count = instance.subn(r"\g<1>1'b1\g<3>", text)
if count != 1:
    sys.exit(f"{source}: {count} reset registers found, expected one")
open(target, 'w').write(cut)
