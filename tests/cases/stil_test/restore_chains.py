#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The ScanStructures block of a STIL file written from a spoiled chain description is replaced by the block of
# the file written from the true one, so that the reader accepts the copy while its shift data stays spoiled.
BLOCK = re.compile(r"^ScanStructures \{\n.*?^\}\n", re.S | re.M)

parser = argparse.ArgumentParser()
parser.add_argument("true_stil", type=Path)
parser.add_argument("spoiled_stil", type=Path)
parser.add_argument("-o", "--output", type=Path, required=True)
args = parser.parse_args()

true_block = BLOCK.search(args.true_stil.read_text())
spoiled = args.spoiled_stil.read_text()
spoiled_block = BLOCK.search(spoiled)
if not true_block or not spoiled_block:
    sys.exit("restore_chains: no ScanStructures block")
if true_block.group() == spoiled_block.group():
    sys.exit("restore_chains: the two files have the same chains")
args.output.write_text(spoiled[:spoiled_block.start()] + true_block.group() + spoiled[spoiled_block.end():])
print(f"restore_chains: {args.output} has the chains of {args.true_stil} and the shift data of {args.spoiled_stil}")
