#!/usr/bin/env python3
#==============================================================================
# feco_spef.py
# SPEF copy without the nets an ECO changed
#==============================================================================

import sys


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        dropped = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # SPEF names escape brackets and slashes; the name map gives the
    # written form of each mapped net
    name_map = {}
    kept = 0
    skipped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name_map[index] = name.strip()
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = name_map.get(token, token).replace("\\", "")
                skipping = name in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = len(dropped) - skipped
    print(f"SPEF nets kept {kept}, dropped {skipped}, named but absent {missing}")


if __name__ == "__main__":
    main()
