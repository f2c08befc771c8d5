#!/usr/bin/env python3
# ==============================================================
# check_reset_split.py
# Framer pairs under a split core reset arrival
# ==============================================================
# GATE_SIM=SCRIPT check_reset_split.py FRAMER.sv CRC.sv WORK_DIR
#
# Exit 0 with PASS, 1 with FAIL for a broken pair, 2 when the check
# cannot run. RESET_SPLIT_LIMIT sets the time limit in seconds.

import os
import re
import signal
import subprocess
import sys

CHECK = "reset_split"
MODULE = "link_tx"
RESET = "rst_n"
ARRIVAL = "reset_arrival"
TIME_LIMIT = int(os.environ.get("RESET_SPLIT_LIMIT", "120"))
SHOWN = 12

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "reset_split_tb.sv")
TOKEN = re.compile(r"[A-Za-z_][\w$]*|\S")
ASSIGNED = re.compile(r"(?:^|[;)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=\s*([^;]*);", re.M)
FINDING = re.compile(r"^reset_split trial (flit-[AB]) edge, late mask ([01]+), pair (\d+): (.*) at ([\d.]+) ns$")
SUMMARY = re.compile(r"^reset_split summary: (\d+) of (\d+) trials, (\d+) blocks, (\d+) completions, (\d+) errors$")


def cannot_run(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")


# --------------------------------------------------------------
# Parse
# --------------------------------------------------------------

def masked(text):
    """Blanks comments and strings, keeping every offset and newline."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.S)


class Tokens:
    def __init__(self, code):
        self.items = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(code)]

    def text(self, index):
        if index >= len(self.items):
            raise ValueError("the file ends inside an always_ff block")
        return self.items[index][0]

    def after_parens(self, index):
        if self.text(index) != "(":
            raise ValueError(f"'(' expected, found '{self.text(index)}'")
        depth = 0
        while True:
            token = self.text(index)
            depth += token == "("
            depth -= token == ")"
            index += 1
            if depth == 0:
                return index

    def after_statement(self, index):
        token = self.text(index)
        if token in ("unique", "unique0", "priority"):
            index += 1
            token = self.text(index)
        if token == "begin":
            depth = 0
            while True:
                token = self.text(index)
                depth += token == "begin"
                depth -= token == "end"
                index += 1
                if depth == 0:
                    if index < len(self.items) and self.text(index) == ":":
                        index += 2
                    return index
        if token == "if":
            index = self.after_statement(self.after_parens(index + 1))
            if index < len(self.items) and self.text(index) == "else":
                index = self.after_statement(index + 1)
            return index
        if token in ("case", "casez", "casex"):
            depth = 0
            while True:
                token = self.text(index)
                depth += token in ("case", "casez", "casex")
                depth -= token == "endcase"
                index += 1
                if depth == 0:
                    return index
        if token in ("for", "while", "repeat"):
            return self.after_statement(self.after_parens(index + 1))
        while self.text(index) != ";":
            index += 1
        return index + 1


def always_ff_blocks(code):
    tokens = Tokens(code)
    blocks = []
    for index, (token, start, _) in enumerate(tokens.items):
        if token != "always_ff":
            continue
        line = code.count("\n", 0, start) + 1
        try:
            if tokens.text(index + 1) != "@":
                raise ValueError("no event control")
            body = tokens.after_parens(index + 2)
            end = tokens.items[tokens.after_statement(body) - 1][2]
        except ValueError as error:
            cannot_run(f"always_ff block at line {line} not parsed: {error}")
        events = code[tokens.items[index + 2][1]:tokens.items[body - 1][2]]
        clock = re.search(r"posedge\s+(\w+)", events)
        text = code[start:end]
        blocks.append({
            "start": start,
            "end": end,
            "line": line,
            "clock": clock.group(1) if clock else "?",
            "registers": list(dict.fromkeys(m.group(1) for m in ASSIGNED.finditer(text))),
            "text": text,
        })
    return blocks


# --------------------------------------------------------------
# Copy with one reset per block
# --------------------------------------------------------------

if len(sys.argv) != 4:
    cannot_run("usage: GATE_SIM=SCRIPT check_reset_split.py FRAMER.sv CRC.sv WORK_DIR")
framer_path, crc_path, work = sys.argv[1:]
simulator = os.environ.get("GATE_SIM", "")
if not simulator or not os.access(simulator, os.X_OK):
    cannot_run("GATE_SIM does not name the simulator wrapper")
for label, path in (("framer", framer_path), ("CRC module", crc_path), ("testbench", BENCH)):
    if not os.path.isfile(path):
        cannot_run(f"no {label} at '{path}'")

source = read_text(framer_path)
code = masked(source)
header = re.search(r"\bmodule\s+(\w+)\s*\(", code)
if not header or header.group(1) != MODULE:
    cannot_run(f"no module {MODULE} with a plain port list in {framer_path}")
blocks = always_ff_blocks(code)
if not blocks:
    cannot_run(f"no always_ff block in {framer_path}")

# Registers loaded with the plain reset, or with such a register, are
# copies. Every block that reads one changes at the copy's edge.
resets = {RESET}
changed = True
while changed:
    changed = False
    for block in blocks:
        for match in ASSIGNED.finditer(block["text"]):
            if match.group(2).strip() in resets and match.group(1) not in resets:
                resets.add(match.group(1))
                changed = True
copies = sorted(resets - {RESET})

split = []
for block in blocks:
    names = [name for name in sorted(resets) if re.search(rf"\b{name}\b", block["text"])]
    if not names:
        cannot_run(f"always_ff block at line {block['line']} ({', '.join(block['registers'])}) names no reset")
    if RESET in names:
        split.append(block)
if not split:
    cannot_run(f"no always_ff block reads {RESET}")

copy = source
for number, block in reversed(list(enumerate(split))):
    text = source[block["start"]:block["end"]]
    masked_text = code[block["start"]:block["end"]]
    for match in reversed(list(re.finditer(rf"\b{RESET}\b", masked_text))):
        text = text[:match.start()] + f"{ARRIVAL}[{number}]" + text[match.end():]
    copy = copy[:block["start"]] + text + copy[block["end"]:]
copy = (copy[:header.start(1)] + f"{MODULE}_split (\n    input  logic [{len(split) - 1}:0] {ARRIVAL},"
        + copy[header.end():])

ports_end = code.find(");", header.end())
outside = len(re.findall(rf"\b{RESET}\b", code[ports_end:])) - sum(len(re.findall(rf"\b{RESET}\b", b["text"])) for b in split)

os.makedirs(work, exist_ok=True)
with open(os.path.join(work, f"{MODULE}_split.sv"), "w") as handle:
    handle.write(copy)
with open(os.path.join(work, "files.f"), "w") as handle:
    handle.write(f"+define+RESET_SPLIT_BLOCKS={len(split)}\n")
    handle.write(f"{os.path.abspath(crc_path)}\n")
    handle.write(f"{os.path.abspath(os.path.join(work, MODULE + '_split.sv'))}\n")
    handle.write(f"{os.path.abspath(BENCH)}\n")

labels = []
for number, block in enumerate(split):
    labels.append(", ".join(block["registers"]))
    print(f"block {number}: line {block['line']}, {block['clock']}, {labels[-1]}")
for name in copies:
    readers = [str(b["line"]) for b in blocks if re.search(rf"\b{name}\b", b["text"]) and b not in split]
    print(f"copy {name} of {RESET}: read by the blocks at lines {', '.join(readers) or 'none'}")
if outside > 0:
    print(f"note: {outside} reads of {RESET} outside always_ff blocks follow the port, which falls first")

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

# The simulator runs in a session of its own, so that a time-out ends
# every process that the wrapper started.
log_path = os.path.join(work, "reset_split_tb.log")
try:
    with open(log_path, "w") as log:
        run = subprocess.Popen([simulator, os.path.join(work, "files.f"), "reset_split_tb"],
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        status = run.wait(timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    os.killpg(run.pid, signal.SIGKILL)
    run.wait()
    cannot_run(f"the simulation ran past {TIME_LIMIT} s, see {log_path}")
except OSError as error:
    cannot_run(f"{simulator}: {error.strerror}")

lines = read_text(log_path).splitlines()
summary = None
findings = {}
for line in lines:
    match = FINDING.match(line.strip())
    if match:
        findings.setdefault(match.groups()[:3], []).append(match.groups()[3:])
    match = SUMMARY.match(line.strip())
    if match:
        summary = [int(value) for value in match.groups()]

if status != 0 or summary is None:
    print("\n".join(lines[-15:]))
    cannot_run(f"the simulation ended with exit {status} and without a summary, see {log_path}")
trials, expected, block_count, completions, errors = summary
if block_count != len(split):
    cannot_run(f"the testbench ran {block_count} blocks, the copy has {len(split)}")

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

def late_blocks(mask):
    return {k for k in range(len(split)) if mask[len(mask) - 1 - k] == "1"}


def block_list(numbers):
    return ", ".join(str(k) for k in sorted(numbers)) or "none"


if findings or errors:
    print(f"FAIL {CHECK} {len(findings)} of {expected} trials: {errors} findings")
    always_late = set(range(len(split)))
    always_early = set(range(len(split)))
    for (edge, mask, pair), found in findings.items():
        always_late &= late_blocks(mask)
        always_early -= late_blocks(mask)
    for number in sorted(always_early):
        print(f"  every failing trial has block {number} early ({labels[number]})")
    for number in sorted(always_late):
        print(f"  every failing trial has block {number} late ({labels[number]})")
    for (edge, mask, pair), found in list(findings.items())[:SHOWN]:
        late = late_blocks(mask)
        finding, time = found[0]
        print(f"  {edge} edge, pair {pair}, early blocks {block_list(set(range(len(split))) - late)}, "
              f"late blocks {block_list(late)}: {finding} at {time} ns")
    if len(findings) > SHOWN:
        print(f"  and {len(findings) - SHOWN} more trials, see {log_path}")
    sys.exit(1)
if trials != expected:
    cannot_run(f"{trials} of {expected} trials ran, see {log_path}")
if completions == 0:
    cannot_run("no reset arrived between a flit A and its flit B, so no pair completion was seen")
print(f"PASS {CHECK} {trials} of {expected} trials, {len(split)} of {len(blocks)} blocks on {RESET}, "
      f"the others on {', '.join(copies) or 'no copy'}, "
      f"{completions} pairs completed after the reset")
