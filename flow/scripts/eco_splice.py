#!/usr/bin/env python3
"""Splice the routed changed nets of an ECO's scratch DEF into its patched DEF."""
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_splice: no {name} section")
    return match


def entries(body):
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1]
        found[name] = entry.strip("\n")
    return found


def main():
    patched_path, routed_path, nets_path, output_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(nets_path) if line.strip()]

    # vias that the router made for the changed nets
    patched_vias = section(patched, "VIAS") if re.search(r"^VIAS ", patched, re.M) else None
    routed_vias = entries(section(routed, "VIAS").group(2)) if re.search(r"^VIAS ", routed, re.M) else {}
    known_vias = entries(patched_vias.group(2)) if patched_vias else {}
    new_vias = [body for name, body in routed_vias.items() if name not in known_vias]
    if new_vias:
        if not patched_vias:
            sys.exit("eco_splice: the patched DEF has no VIAS section for the router's new vias")
        body = patched_vias.group(2) + "\n".join(new_vias) + "\n"
        count = len(known_vias) + len(new_vias)
        patched = patched[:patched_vias.start()] + f"VIAS {count} ;\n{body}END VIAS\n" + patched[patched_vias.end():]

    # changed nets
    patched_nets = section(patched, "NETS")
    routed_nets = entries(section(routed, "NETS").group(2))
    body = patched_nets.group(2)
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = next((candidate for candidate in (name, escaped) if candidate in routed_nets), None)
        if key is None:
            sys.exit(f"eco_splice: {name} is not routed in {routed_path}")
        pattern = re.compile(rf"^\s*- {re.escape(key)}\s.*?;\s*$", re.S | re.M)
        body, count = pattern.subn(lambda match: routed_nets[key], body, count=1)
        if count != 1:
            sys.exit(f"eco_splice: {name} is not in the NETS of {patched_path}")
    patched = patched[:patched_nets.start(2)] + body + patched[patched_nets.end(2):]
    open(output_path, "w").write(patched)
    print(f"eco_splice: {len(changed)} nets and {len(new_vias)} vias spliced into {output_path}")


if __name__ == "__main__":
    main()
