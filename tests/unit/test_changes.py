import re
import shutil
import subprocess

import pytest

from teco import changes

WORD = r"(?:\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}|(?:\\.|[^\s{}\\])+)"
LINE = {
    "begin": re.compile(rf"^eco::begin {WORD}$"),
    "swap": re.compile(rf"^eco::swap {WORD} {WORD}$"),
    "move": re.compile(rf"^eco::move {WORD} -?\d+ -?\d+ {WORD}$"),
    "insert": re.compile(rf"^eco::insert_buffer {WORD} {WORD} {WORD} {WORD} \{{{WORD}(?: {WORD})*\}} -?\d+ -?\d+ "
                         rf"{WORD}$"),
}
AWKWARD = ["plain_name", "bus[3]", "a b", "cost$x", r"back\slash", "open{", "close}", "{braced}", "semi;colon",
           '"quoted', "#hash", "tab\there", "", "hier/inst/with/slashes", "[bracket_start", "ends_with\\",
           r"a_q\[0\]$_DFF_P_", r"esc\}brace", r"two\\"]


def tclsh():
    path = shutil.which("tclsh")
    if path is None:
        pytest.fail("tclsh is not installed, so the change list cannot be read back")
    return path


def sample():
    change_list = changes.ChangeList()
    change_list.add(1, [changes.move("u2", 1080, 2160, "MX"), changes.swap("u1", "NAND2x2_ASAP7_75t_R")])
    change_list.add(2, [changes.insert("teco_delay_2", "HB1xp67_ASAP7_75t_R", "n[4]", "teco_net_2",
                                       ["r1/D", "r2/D"], 5400, 1080, "R0")])
    change_list.add(3, [changes.swap("core/u9", "BUFx4_ASAP7_75t_SL")])
    return change_list


# GRAMMAR
def test_text_follows_the_grammar():
    lines = sample().text().splitlines()
    assert lines[0] == "# teco change list"
    state = "header"
    for line in lines[1:]:
        if state in ("header", "closed"):
            assert LINE["begin"].match(line), line
            state = "open"
        elif line == "eco::commit":
            assert state == "edit", "a group needs an edit"
            state = "closed"
        else:
            assert any(LINE[kind].match(line) for kind in ("swap", "move", "insert")), line
            state = "edit"
    assert state == "closed"


def test_groups_keep_commit_order_and_edit_order():
    text = sample().text()
    assert text == (
        "# teco change list\n"
        "eco::begin 1\n"
        "eco::move u2 1080 2160 MX\n"
        "eco::swap u1 NAND2x2_ASAP7_75t_R\n"
        "eco::commit\n"
        "eco::begin 2\n"
        "eco::insert_buffer teco_delay_2 HB1xp67_ASAP7_75t_R {n[4]} teco_net_2 {r1/D r2/D} 5400 1080 R0\n"
        "eco::commit\n"
        "eco::begin 3\n"
        "eco::swap core/u9 BUFx4_ASAP7_75t_SL\n"
        "eco::commit\n")


def test_empty_list_is_the_header_alone():
    assert changes.ChangeList().text() == "# teco change list\n"


def test_group_without_edit_is_refused():
    with pytest.raises(ValueError):
        changes.ChangeList().add(1, [])


def test_buffer_without_load_is_refused():
    with pytest.raises(ValueError):
        changes.command(changes.insert("b", "BUFx2_ASAP7_75t_R", "n1", "n2", [], 0, 0, "R0"))


def test_places_are_whole_dbu():
    assert changes.command(changes.move("u1", 1080.0, 2160.0, "R0")) == "eco::move u1 1080 2160 R0"


# DETERMINISM
def test_same_edits_give_the_same_bytes(tmp_path):
    first = tmp_path / "first.tcl"
    second = tmp_path / "second.tcl"
    sample().write(first)
    sample().write(second)
    assert first.read_bytes() == second.read_bytes()
    assert b"\r" not in first.read_bytes()
    assert first.read_bytes().endswith(b"eco::commit\n")


# SPECIAL CHARACTERS
@pytest.mark.parametrize("name", AWKWARD)
def test_words_read_back_in_tcl(name):
    tcl = tclsh()
    script = (f"set word {changes.tcl_word(name)}\n"
              f"set list {changes.tcl_list([name, 'x/Y'])}\n"
              "puts -nonewline [binary encode hex $word]\n"
              "puts -nonewline { }\n"
              "puts -nonewline [binary encode hex [lindex $list 0]]\n"
              "puts -nonewline { }\n"
              "puts -nonewline [llength $list]\n")
    result = subprocess.run([tcl], input=script, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    word, element, length = result.stdout.split(" ")
    assert bytes.fromhex(word).decode() == name
    assert bytes.fromhex(element).decode() == name
    assert length == "2"


def test_change_list_with_awkward_names_replays_in_tcl(tmp_path):
    tcl = tclsh()
    change_list = changes.ChangeList()
    for index, name in enumerate(AWKWARD, 1):
        if not name:
            continue
        change_list.add(index, [changes.move(name, index, 2 * index, "R0"),
                                changes.insert(f"teco_buffer_{index}", "BUFx2_ASAP7_75t_R", name, f"teco_net_{index}",
                                               [f"{name}/A", "other/B"], 10, 20, "MX")])
    path = tmp_path / "changes.tcl"
    change_list.write(path)
    recorder = tmp_path / "record.tcl"
    recorder.write_text(
        "namespace eval eco {}\n"
        "set out [open [lindex $argv 0] w]\n"
        "proc record {name args} {\n"
        "    global out\n"
        "    set words {}\n"
        "    foreach word $args { lappend words [binary encode hex $word] }\n"
        "    puts $out \"$name [join $words ,]\"\n"
        "}\n"
        "foreach command {begin move swap insert_buffer commit} {\n"
        "    interp alias {} eco::$command {} record $command\n"
        "}\n"
        "source [lindex $argv 1]\n"
        "close $out\n")
    record = tmp_path / "record.txt"
    result = subprocess.run([tcl, str(recorder), str(record), str(path)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr

    calls = []
    for line in record.read_text().splitlines():
        command, _, words = line.partition(" ")
        calls.append((command, [bytes.fromhex(word).decode() for word in words.split(",") if words]))
    expected = []
    for index, name in enumerate(AWKWARD, 1):
        if not name:
            continue
        expected += [("begin", [str(index)]), ("move", [name, str(index), str(2 * index), "R0"]),
                     ("insert_buffer", [f"teco_buffer_{index}", "BUFx2_ASAP7_75t_R", name, f"teco_net_{index}",
                                        changes.tcl_list([f"{name}/A", "other/B"])[1:-1], "10", "20", "MX"]),
                     ("commit", [])]
    assert [call[0] for call in calls] == [item[0] for item in expected]
    for call, wanted in zip(calls, expected):
        if call[0] == "insert_buffer":
            assert call[1][:4] == wanted[1][:4]
            assert call[1][5:] == wanted[1][5:]
        else:
            assert call == wanted


def test_load_lists_split_into_the_original_pins(tmp_path):
    tcl = tclsh()
    loads = ["bus[3]/A", "odd name/B", "semi;colon/C", r"back\slash/D", "open{/E"]
    script = (f"foreach item {changes.tcl_list(loads)} {{ puts [binary encode hex $item] }}\n")
    result = subprocess.run([tcl], input=script, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert [bytes.fromhex(line).decode() for line in result.stdout.split()] == loads
