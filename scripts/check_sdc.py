#!/usr/bin/env python3
"""Hand-off SDC command check."""

import re
import sys

# The SDC 2.1 commands that OpenSTA defines. sdc_version is left out, because
# OpenSTA reads it only as a Tcl variable, which a set command would make.
COMMANDS = {
    "current_design", "current_instance", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate",
    "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "create_voltage_area", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_max_dynamic_power", "set_max_leakage_power",
}

# Object queries, the only commands allowed inside brackets
QUERIES = {
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "all_clocks", "all_inputs", "all_outputs", "all_registers",
}

VARIABLE = re.compile(r"\$(\{[^}]*\}|[\w:]+(\([^)]*\))?)")
NAME_CHARACTERS = set("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_:{")


class Unparsed(Exception):
    pass


class Parser:
    """Splits Tcl text into commands and words by the Tcl rules, and notes every
    substitution, so that a word is known to be literal or not."""

    def __init__(self, text):
        self.text = text
        self.at = 0
        self.faults = []

    def line(self, position=None):
        return self.text.count("\n", 0, self.at if position is None else position) + 1

    def fault(self, position, text):
        self.faults.append((self.line(position), text))

    def script(self, closing=None):
        """Commands up to the end of the text or the closing bracket, each as
        (line, words), a word as (text, literal)."""
        commands = []
        while True:
            self.skip_separators()
            if self.at >= len(self.text):
                if closing:
                    raise Unparsed(f"line {self.line()}: no closing '{closing}'")
                return commands
            if closing and self.text[self.at] == closing:
                self.at += 1
                return commands
            if self.text[self.at] == "#":
                self.skip_comment()
                continue
            start = self.at
            words = self.command(closing)
            if words:
                commands.append((self.line(start), words))

    def skip_separators(self):
        while self.at < len(self.text):
            if self.text[self.at] in " \t\r\n;":
                self.at += 1
            elif self.text.startswith("\\\n", self.at):
                self.at += 2
            else:
                return

    def skip_comment(self):
        while self.at < len(self.text) and self.text[self.at] != "\n":
            self.at += 2 if self.text[self.at] == "\\" else 1

    def command(self, closing):
        words = []
        while True:
            while self.at < len(self.text) and (self.text[self.at] in " \t"
                                                or self.text.startswith("\\\n", self.at)):
                self.at += 2 if self.text[self.at] == "\\" else 1
            if self.at >= len(self.text) or self.text[self.at] in "\n;":
                return words
            if closing and self.text[self.at] == closing:
                return words
            words.append(self.word(closing))

    def word(self, closing):
        start = self.at
        if self.text.startswith("{*}", self.at) and self.at + 3 < len(self.text) \
                and self.text[self.at + 3] not in " \t\n;":
            self.fault(start, "argument expansion {*}")
            self.at += 3
            self.word(closing)
            return self.text[start:self.at], False
        if self.text[self.at] == "{":
            self.braced()
            return self.text[start + 1:self.at - 1], True
        literal = True
        quoted = self.text[self.at] == '"'
        if quoted:
            self.at += 1
        while self.at < len(self.text):
            character = self.text[self.at]
            if quoted and character == '"':
                self.at += 1
                break
            if not quoted and (character in " \t\n;" or (closing and character == closing)):
                break
            if character == "\\":
                self.at += 2
            elif character == "[":
                literal = False
                self.substitution()
            elif character == "$" and self.at + 1 < len(self.text) and self.text[self.at + 1] in NAME_CHARACTERS:
                literal = False
                name = VARIABLE.match(self.text, self.at).group()
                self.fault(self.at, f"variable {name}")
                self.at += 1
            else:
                self.at += 1
        else:
            if quoted:
                raise Unparsed(f"line {self.line(start)}: no closing quote")
        return self.text[start:self.at], literal

    def braced(self):
        start = self.at
        depth = 0
        while self.at < len(self.text):
            character = self.text[self.at]
            if character == "\\":
                self.at += 2
                continue
            self.at += 1
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return
        raise Unparsed(f"line {self.line(start)}: no closing brace")

    def substitution(self):
        start = self.at
        self.at += 1
        try:
            commands = self.script("]")
        except Unparsed:
            raise Unparsed(f"line {self.line(start)}: no closing ']'") from None
        if not commands:
            self.fault(start, "empty brackets")
        for line, words in commands:
            name, literal = words[0]
            if not literal or name not in QUERIES:
                self.fault(start, f"bracketed command {name}, not an object query")


def check(path):
    """The faults of one file, as (line, text), and its number of commands."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return [(0, f"cannot read: {error.strerror}")], 0
    parser = Parser(text)
    try:
        commands = parser.script()
    except Unparsed as error:
        return [(0, f"cannot be parsed: {error}")], 0
    faults = list(parser.faults)
    for line, words in commands:
        name, literal = words[0]
        if not literal:
            faults.append((line, f"command name made by substitution: {name}"))
        elif name not in COMMANDS:
            faults.append((line, f"{name} is no SDC command"))
    if not commands:
        faults.append((0, "holds no command"))
    return sorted(faults), len(commands)


# Check each file
if len(sys.argv) < 2:
    sys.exit("usage: check_sdc.py SDC...")
failed = []
for path in sys.argv[1:]:
    print(f"check_sdc: reading {path}")
    faults, count = check(path)
    if faults:
        failed.append(path)
        for line, text in faults[:20]:
            print(f"check_sdc:   line {line}: {text}" if line else f"check_sdc:   {text}")
        if len(faults) > 20:
            print(f"check_sdc:   and {len(faults) - 20} more")
        print(f"check_sdc: FAIL {path}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {count} commands")
    else:
        print(f"check_sdc: pass {path}: {count} commands, every one SDC")
if failed:
    print(f"check_sdc: FAIL {', '.join(failed)}")
    sys.exit(1)
print("check_sdc: PASS")
