#!/usr/bin/env python3
# ============================================================================
# instrument.py : RTL copy with unknown-value probes for the four-state check
# ============================================================================

"""Usage: instrument.py RTL_DIR OUT_DIR

Only always_ff blocks with an asynchronous reset get probes. Datapath blocks
without a reset, and comb blocks, see unknown data from power-up until their
first row, so they are left out. The probes name the bench top (xstate_tb),
so the copy builds only under it.
"""

import pathlib
import re
import sys

BENCH = "xstate_tb"
KEYWORDS = {
    "if", "else", "begin", "end", "case", "endcase", "for", "foreach", "default",
    "unique", "priority", "assert", "return", "while", "repeat",
}

# ----------------------------------------------------------------------------
# Text helpers
# ----------------------------------------------------------------------------


def mask_comments(text):
    """Blanks comments and string literals, keeping offsets and newlines."""
    out = list(text)
    index = 0
    length = len(text)
    while index < length:
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = length if end < 0 else end
            for position in range(index, end):
                out[position] = " "
            index = end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            end = length if end < 0 else end + 2
            for position in range(index, end):
                if out[position] != "\n":
                    out[position] = " "
            index = end
        elif text[index] == '"':
            end = index + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            for position in range(index + 1, min(end, length)):
                out[position] = " "
            index = end + 1
        else:
            index += 1
    return "".join(out)


def closing_paren(masked, start):
    """Offset of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(masked)):
        if masked[index] == "(":
            depth += 1
        elif masked[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced parenthesis at offset {start}")


def skip_space(masked, index):
    while index < len(masked) and masked[index].isspace():
        index += 1
    return index


def block_end(masked, start):
    """Offset just past the end that closes the begin at start."""
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", masked[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError(f"unbalanced begin at offset {start}")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# ----------------------------------------------------------------------------
# One file
# ----------------------------------------------------------------------------


def unpacked_names(masked):
    """Names declared with an unpacked dimension, such as table [16]."""
    names = set()
    for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)+[;,=]", masked):
        before = masked[: match.start()].rsplit(";", 1)[-1]
        if re.search(r"\b(logic|reg|bit|int|integer)\b|\w+_t\b", before):
            names.add(match.group(1))
    return names


def assigned_registers(masked, start, end):
    """Base names on the left of nonblocking assignments in a block."""
    names = []
    for match in re.finditer(r"(?m)^\s*([A-Za-z_]\w*)\s*(\[[^\n;]*?\])?\s*(\.\w+)?\s*<=", masked[start:end]):
        name = match.group(1)
        if name not in KEYWORDS and name not in names:
            names.append(name)
    return names


def instrument(text, file_name):
    masked = mask_comments(text)
    edits = []
    module_headers = []

    # Module headers, where the probe functions go
    for match in re.finditer(r"\bmodule\s+\w+", masked):
        index = skip_space(masked, match.end())
        if masked.startswith("#", index):
            index = closing_paren(masked, masked.index("(", index)) + 1
            index = skip_space(masked, index)
        if masked.startswith("(", index):
            index = closing_paren(masked, index) + 1
        header_end = masked.index(";", index) + 1
        module_headers.append(header_end)

    probes = 0
    registers = 0
    unpacked = unpacked_names(masked)
    for match in re.finditer(r"\balways_ff\b", masked):
        index = skip_space(masked, match.end())
        if not masked.startswith("@", index):
            raise ValueError(f"{file_name}:{line_of(text, index)}: always_ff without an event control")
        open_paren = masked.index("(", index)
        close_paren = closing_paren(masked, open_paren)
        reset = re.search(r"\bnegedge\s+(\w+)", masked[open_paren + 1 : close_paren])
        index = skip_space(masked, close_paren + 1)
        if not reset:
            continue
        if not re.match(r"begin\b", masked[index:]):
            raise ValueError(f"{file_name}:{line_of(text, index)}: always_ff without begin")
        start = index
        end = block_end(masked, start)

        # Conditions
        for condition in re.finditer(r"\bif\s*\(", masked[start:end]):
            open_paren = start + condition.end() - 1
            close_paren = closing_paren(masked, open_paren)
            where = f"{file_name}:{line_of(text, open_paren)}"
            edits.append((open_paren + 1, open_paren + 1, "xstate_known(|("))
            edits.append((close_paren, close_paren, f'), "{where}")'))
            probes += 1
        for selector in re.finditer(r"\b(?:(?:unique|priority)\s+)?case\s*\(", masked[start:end]):
            open_paren = start + selector.end() - 1
            close_paren = closing_paren(masked, open_paren)
            where = f"{file_name}:{line_of(text, open_paren)}"
            expression = text[open_paren + 1 : close_paren]
            statement = start + selector.start()
            edits.append((statement, statement, f'xstate_case({expression}, "{where}"); '))
            probes += 1

        # Registers, while the reset is low and at its release
        reset_name = reset.group(1)
        lines = []
        for name in assigned_registers(masked, start, end):
            if name in unpacked:
                lines.append(
                    f"    foreach ({name}[entry]) if ($isunknown({name}[entry])) "
                    f'$display("ERROR %0.1f ns register %m.{name}[%0d] = %b at {reset_name} %b", '
                    f"$realtime, entry, {name}[entry], {reset_name});"
                )
            else:
                lines.append(
                    f"    if ($isunknown({name})) "
                    f'$display("ERROR %0.1f ns register %m.{name} = %b at {reset_name} %b", '
                    f"$realtime, {name}, {reset_name});"
                )
            registers += 1
        if lines:
            body = "\n".join(lines)
            checker = (
                f"\n\n  // xstate probe of the registers above\n"
                f"  always @({BENCH}.sample) if ({reset_name} !== 1'b1) begin\n{body}\n  end\n\n"
                f"  always @(posedge {reset_name}) if ({BENCH}.armed) begin\n{body}\n  end\n"
            )
            edits.append((end, end, checker))

    if probes or registers:
        functions = (
            "\n\n  // xstate probes\n"
            "  function automatic logic xstate_known(input logic value, input string where);\n"
            f"    if ({BENCH}.armed && $isunknown(value)) begin\n"
            '      $display("ERROR %0.1f ns condition unknown at %s in %m", $realtime, where);\n'
            "    end\n"
            "    return value;\n"
            "  endfunction\n\n"
            "  function automatic void xstate_case(input logic [255:0] value, input string where);\n"
            f"    if ({BENCH}.armed && $isunknown(value)) begin\n"
            '      $display("ERROR %0.1f ns case selector unknown at %s in %m", $realtime, where);\n'
            "    end\n"
            "  endfunction\n"
        )
        for header_end in module_headers:
            edits.append((header_end, header_end, functions))

    # Apply from the end so that offsets stay valid
    out = text
    for begin, finish, insert in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        out = out[:begin] + insert + out[finish:]
    return out, probes, registers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: instrument.py RTL_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    files = sorted(source.glob("*.sv"))
    if not files:
        sys.exit(f"instrument.py: no .sv files in {source}")
    total_probes = 0
    total_registers = 0
    for path in files:
        text = path.read_text()
        if path.name.endswith("_pkg.sv"):
            out, probes, registers = text, 0, 0
        else:
            out, probes, registers = instrument(text, path.name)
        (target / path.name).write_text(out)
        total_probes += probes
        total_registers += registers
    print(f"instrument.py: {len(files)} files, {total_probes} condition probes, {total_registers} register probes")
    if total_probes == 0 or total_registers == 0:
        sys.exit("instrument.py: no probe inserted")


if __name__ == "__main__":
    main()
