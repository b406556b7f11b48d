#!/usr/bin/env python3
# ============================================================================
# gen_tables.py
# Generator of the PSS sign and NCO ROMs
# ============================================================================

import argparse
import pathlib

import numpy as np

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

POINTS        = 256
PSS_LENGTH    = 127
PSS_SHIFT     = 43
NCO_AMPLITUDE = 127

# Components this close to zero are rounding noise of terms that cancel
# exactly, and they count as positive.
ZERO_TOLERANCE = 1e-6


def m_sequence():
    bits = [0, 1, 1, 0, 1, 1, 1]
    while len(bits) < PSS_LENGTH:
        i = len(bits) - 7
        bits.append((bits[i + 4] + bits[i]) % 2)
    return bits


def pss_signs():
    bits = m_sequence()
    m = np.arange(PSS_LENGTH)
    t = np.arange(POINTS)
    phase = 2 * np.pi * np.outer(t, m - 64) / POINTS
    negative = []
    for identity in range(3):
        sequence = np.array(
            [1 - 2 * bits[(k + PSS_SHIFT * identity) % PSS_LENGTH] for k in m])
        reference = np.exp(1j * phase) @ sequence
        negative.append((reference.real < -ZERO_TOLERANCE,
                         reference.imag < -ZERO_TOLERANCE))
    return negative


def round_away(value):
    magnitude = int(np.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def nco_entries():
    entries = []
    for i in range(POINTS):
        angle = 2 * np.pi * i / POINTS
        entries.append((round_away(NCO_AMPLITUDE * np.cos(angle)),
                        round_away(NCO_AMPLITUDE * np.sin(angle))))
    return entries


# ----------------------------------------------------------------------------
# SystemVerilog text
# ----------------------------------------------------------------------------

RULE = "// " + "=" * 76


def banner(name, description):
    return [RULE, f"// {name}.sv", f"// {description}", RULE, ""]


def sign_vector(bits):
    value = sum(1 << t for t, bit in enumerate(bits) if bit)
    return f"256'h{value:064x}"


def pss_sign_module():
    negative = pss_signs()
    lines = banner("pss_sign_table",
                   "PSS sign table written by scripts/gen_tables.py, do not hand-edit")
    lines += [
        "module pss_sign_table (",
        "  input  logic [7:0] index,",
        "  output logic [2:0] real_negative,",
        "  output logic [2:0] imaginary_negative",
        ");",
        "",
        "  // One bit vector per sign, indexed by time. A case table becomes a ROM",
        "  // in synthesis, which then absorbs the registers behind it and renames",
        "  // them, so the equivalence check loses their partners.",
    ]
    for n in range(3):
        lines.append(f"  localparam logic [255:0] REAL_NEGATIVE_{n}      = "
                     f"{sign_vector(negative[n][0])};")
    for n in range(3):
        lines.append(f"  localparam logic [255:0] IMAGINARY_NEGATIVE_{n} = "
                     f"{sign_vector(negative[n][1])};")
    lines.append("")
    for n in range(3):
        lines.append(f"  assign real_negative[{n}]      = REAL_NEGATIVE_{n}[index];")
    for n in range(3):
        lines.append(f"  assign imaginary_negative[{n}] = IMAGINARY_NEGATIVE_{n}[index];")
    lines += [
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def nco_module():
    lines = banner("nco_table",
                   "NCO ROM written by scripts/gen_tables.py, do not hand-edit")
    lines += [
        "module nco_table (",
        "  input  logic [7:0] index,",
        "  output logic [7:0] cosine,",
        "  output logic [7:0] sine",
        ");",
        "",
        "  logic [15:0] entry;",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for i, (cosine, sine) in enumerate(nco_entries()):
        lines.append(
            f"      8'd{i:<3d} : entry = 16'h{cosine & 0xFF:02x}{sine & 0xFF:02x};")
    lines += [
        "    endcase",
        "  end",
        "",
        "  assign cosine = entry[15:8];",
        "  assign sine   = entry[7:0];",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the PSS sign and NCO ROMs.")
    parser.add_argument("--output", type=pathlib.Path, default=root / "rtl",
                        help="directory for the .sv files (default: rtl)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk and write nothing")
    arguments = parser.parse_args()

    modules = {"pss_sign_table.sv": pss_sign_module(), "nco_table.sv": nco_module()}
    stale = []
    for name, text in modules.items():
        path = arguments.output / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        raise SystemExit("out of date: " + ", ".join(stale))


if __name__ == "__main__":
    main()
