import os
import re
from pathlib import Path

GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
FLAVORS = ["RVT", "LVT", "SLVT"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def macros_in(netlist):
    """Masters of a netlist that have a Liberty file of their own in the platform, as its SRAMs do."""
    folder = platform() / "lib" / "NLDM"
    masters = set(INSTANCE.findall(Path(netlist).read_text(errors="replace"))) - {"module"}
    return sorted(master for master in masters if (folder / f"{master}.lib").is_file())


def libs(corner, macros):
    folder = platform() / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{date}{suffix}"
             for flavor in FLAVORS for group, date, suffix in GROUPS]
    files += [folder / f"{macro}.lib" for macro in macros]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise FileNotFoundError(f"Liberty missing: {', '.join(missing)}")
    return [str(path) for path in files]


if __name__ == "__main__":
    import sys
    print("\n".join(libs(sys.argv[1], macros_in(sys.argv[2]) if len(sys.argv) > 2 else [])))
