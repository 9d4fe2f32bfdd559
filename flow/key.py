#!/usr/bin/env python3
# Content key of a flow stage

import hashlib
import os
import shlex
import subprocess
import sys

import yaml

# read by every stage, though ORFS lists them under none
ALWAYS = ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "LIB_FILES", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS",
          "DESIGN_NAME", "DONT_USE_CELLS", "LAYER_PARASITICS_FILE", "TDFE_SDC", "PLATFORM"]

# settings that change no result
IGNORED = {"NUM_CORES", "KEEP_VARS"}


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


key_path, stages = sys.argv[1], sys.argv[2].split(",")
extra_files = sys.argv[3:]
orfs = shlex.split(os.environ["ORFS_MAKE"])

# find the variables of the stage in ORFS's own list
with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
    known = yaml.safe_load(handle)
names = [name for name, entry in known.items()
         if set(entry.get("stages", [])) & set(stages + ["All stages"]) and name not in IGNORED]
names = sorted(set(names + ALWAYS))

# ask ORFS for their values as this level's configuration sets them
printed = subprocess.run(orfs + ["--no-print-directory"] + ["print-" + name for name in names],
                         check=True, capture_output=True, text=True).stdout
lines = []
for line in printed.splitlines():
    name, _, value = line.partition(": ")
    if name not in names:
        continue
    lines.append(f"{name}={value}")
    for word in value.split():
        if os.path.isfile(word):
            lines.append(f"  {digest(word)} {word}")

# hash the stage's own scripts and the previous stage's result; a missing one stops the stage
for path in extra_files:
    lines.append(f"{digest(path)} {path}")

text = "\n".join(lines) + "\n"
old = open(key_path).read() if os.path.exists(key_path) else None
if text != old:
    os.makedirs(os.path.dirname(key_path), exist_ok=True)
    with open(key_path, "w") as handle:
        handle.write(text)
    print(f"flow: inputs of {os.path.basename(key_path)[:-4]} changed")
