import os
from pathlib import Path

GROUPS = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
          ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
FLAVORS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram7_256x32", "fakeram7_64x21"]


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def libs(corner, macros=MACROS):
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
    print("\n".join(libs(sys.argv[1])))
