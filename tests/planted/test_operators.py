"""Fault operators of scripts/plant_bugs.py on sample lines."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import plant_bugs  # noqa: E402


def sv(line):
    return plant_bugs.sv_faults(line, plant_bugs.mask_sv([line])[0])


def mutated(faults, operator):
    return sorted(text for op, text in faults if op == operator)


# SystemVerilog

def test_nonblocking_assignment_is_not_a_comparison():
    faults = sv("      stage[i] <= stage[i-1];")
    assert mutated(faults, "relational") == []
    assert "      stage[i] <= stage[i+1];" in mutated(faults, "arithmetic")


def test_comparison_after_assignment_is_swapped():
    assert mutated(sv("  q <= a <= b;"), "relational") == ["  q <= a < b;"]
    assert mutated(sv("  assign f = a == b;"), "relational") == ["  assign f = a != b;"]


def test_comparison_in_for_header():
    faults = sv("    for (int i = 0; i < 4; i++) x[i] <= y[i];")
    assert mutated(faults, "relational") == ["    for (int i = 0; i <= 4; i++) x[i] <= y[i];"]


def test_logical_and_condition():
    faults = sv("    if (wr_en && !wr_full) count <= count + 1;")
    assert mutated(faults, "logical") == ["    if (wr_en || !wr_full) count <= count + 1;"]
    assert mutated(faults, "condition") == ["    if (!(wr_en && !wr_full)) count <= count + 1;"]


def test_unary_minus_is_not_arithmetic():
    assert mutated(sv("  assign y = -x;"), "arithmetic") == []


def test_sized_constant_wraps_down_at_full_width():
    assert mutated(sv("  assign y = 1'b1;"), "constant") == ["  assign y = 1'b0;"]
    assert mutated(sv("  assign y = 8'h0F;"), "constant") == ["  assign y = 8'h10;"]


def test_comments_strings_and_declarations_carry_no_fault():
    assert sv("  // if (a == b) x <= 1;") == []
    assert sv('  initial $display("a == %d", 3);') == []
    assert sv("  logic [WIDTH-1:0] data;") == []
    assert sv("  bank_ret_t [N_REGIONS-1:0] returns;") == []
    assert sv("  assert property (@(posedge clk) a |-> b == 1);") == []


def test_localparam_value_only():
    faults = sv("  localparam logic [7:0] K = 8'hBC;")
    assert mutated(faults, "constant") == ["  localparam logic [7:0] K = 8'hBD;"]


# constraints

class OnePackage:
    def neighbours(self, ball):
        return ["B2", "C3"], ["B3"]


def lpf(line, used=()):
    return plant_bugs.lpf_faults(line, set(used), lambda: OnePackage())


def test_site_prefers_a_free_ball():
    faults = lpf('LOCATE COMP "x" SITE "C2";', used={"B2"})
    assert mutated(faults, "site") == ['LOCATE COMP "x" SITE "C3";']


def test_io_type_and_frequency():
    assert mutated(lpf('IOBUF PORT "x" IO_TYPE=LVDS DIFFRESISTOR=100;'), "io_type") == \
        ['IOBUF PORT "x" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;']
    assert mutated(lpf('FREQUENCY PORT "c" 40 MHZ;'), "frequency") == \
        ['FREQUENCY PORT "c" 20 MHZ;', 'FREQUENCY PORT "c" 36 MHZ;',
         'FREQUENCY PORT "c" 44 MHZ;', 'FREQUENCY PORT "c" 80 MHZ;']
    assert lpf('# FREQUENCY PORT "c" 40 MHZ;') == []


# flow settings

def test_flow_options():
    faults = plant_bugs.flow_faults("NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7")
    assert mutated(faults, "drop_option") == ["NEXTPNR := nextpnr-ecp5 --package CABGA554 --speed 7"]
    assert "NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8" in \
        mutated(faults, "alter_option")
    assert plant_bugs.flow_faults("\tmkdir -p $(BUILD)/impl") == []


# table

def test_table_round_trip(tmp_path):
    table = tmp_path / "bugs.tsv"
    row = ["p1", "rtl/common/x.sv", "3", "\tif (a)\\b", "condition", "\tif (!(a))\\b",
           "common-unit", "active"]
    table.write_text("\t".join(plant_bugs.COLUMNS) + "\n"
                     + "\t".join(plant_bugs.escape(f) for f in row) + "\n")
    rows = plant_bugs.read_table(table)
    assert rows[0]["original"] == "\tif (a)\\b"
    assert rows[0]["mutated"] == "\tif (!(a))\\b"


def test_draw_is_reproducible_and_only_appends(tmp_path):
    header = "\t".join(plant_bugs.COLUMNS) + "\n"
    tables = []
    for name in ("first.tsv", "second.tsv"):
        table = tmp_path / name
        table.write_text(header)
        for seed in (7, 8):
            subprocess.run([sys.executable, str(ROOT / "scripts" / "plant_bugs.py"), "draw",
                            "--seed", str(seed), "--count", "2", "--files", "rtl/common/*",
                            "constraints/*", "--table", str(table), "--build", str(tmp_path)],
                           check=True, stdout=subprocess.DEVNULL)
        tables.append(table.read_text())
    assert tables[0] == tables[1]
    rows = plant_bugs.read_table(tmp_path / "first.tsv")
    assert [r["id"] for r in rows] == ["p1", "p2", "p3", "p4"]
    assert plant_bugs.file_kind(rows[0]["file"]) == "lpf"
