#!/usr/bin/env python3
"""Copy the RTL with the output stage's valid pipeline left without reset (a bad input for the four-state check)."""

import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

output = target / "ldet_output.sv"
text = output.read_text()
reset_line = "      valid_delay <= '0;\n"
if text.count(reset_line) != 1:
    sys.exit("unreset_valid_pipeline: the reset of valid_delay was not found in ldet_output.sv")
output.write_text(text.replace(reset_line, ""))
print(f"unreset_valid_pipeline: wrote {target} without the reset of valid_delay")
