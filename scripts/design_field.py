#!/usr/bin/env python3
"""Print one field of a design JSON file, lists as words."""

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
value = design.get(sys.argv[2])
if value is None:
    value = []
if isinstance(value, list):
    print(" ".join(str(item) for item in value))
else:
    print(value)
