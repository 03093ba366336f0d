# Broken input for the spare reach check: the layout with one cluster taken out
# usage: python3 tests/cases/spare_cluster_removed.py LAYOUT.def SPARE_KINDS.tsv SPARE_CLUSTERS.tsv OUT_DIR CLUSTER
#            --bound UM --channel-bound UM --ungated-bound UM [--ungated-near UM]
#
# Writes the layout without the cluster's cells and their connections, then runs the check twice:
# with the table as it is, where it must name the cluster as missing, and with the cluster taken
# out of the table too, where only the distance bound can catch it. Passes only if both runs fail
# with those misses.

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "spare_reach.py")


def fail(message):
    sys.exit("spare_cluster_removed.py: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("kinds")
    parser.add_argument("clusters")
    parser.add_argument("out_dir")
    parser.add_argument("cluster")
    parser.add_argument("--bound", required=True)
    parser.add_argument("--channel-bound", required=True)
    parser.add_argument("--ungated-bound", required=True)
    parser.add_argument("--ungated-near", default="200")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    prefix = "spare_%s_" % args.cluster
    component = re.compile(r"^\s+- " + re.escape(prefix) + r"\S+ ")
    connection = re.compile(r"\( " + re.escape(prefix) + r"\S+ \S+ \)")
    net_start = re.compile(r"^\s+- (\S+)")
    removed_cells = 0
    removed_pins = 0
    section = None
    skipping_net = False
    layout = os.path.join(args.out_dir, "cluster_removed.def")
    with open(args.def_path) as reader, open(layout, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                skipping_net = False
            if section == "components" and component.match(line):
                removed_cells += 1
                continue
            if section == "nets":
                start = net_start.match(line)
                if start:
                    # The cluster's own tie nets go whole
                    skipping_net = start.group(1).startswith(prefix)
                if skipping_net:
                    continue
                line, count = connection.subn("", line)
                removed_pins += count
            writer.write(line)
    if removed_cells == 0:
        fail("no cell of cluster %s in %s" % (args.cluster, args.def_path))
    # The count in the COMPONENTS header is left as it was; the check reads the entries

    table = os.path.join(args.out_dir, "clusters_without_%s.tsv" % args.cluster)
    with open(args.clusters) as reader, open(table, "w") as writer:
        for line in reader:
            if line.split()[:1] != [args.cluster]:
                writer.write(line)

    bounds = ["--bound", args.bound, "--channel-bound", args.channel_bound,
              "--ungated-bound", args.ungated_bound, "--ungated-near", args.ungated_near]
    runs = [
        ("table as it is", args.clusters, "cluster %s holds 0" % args.cluster),
        ("cluster out of the table too", table, "from the nearest spare"),
    ]
    for title, clusters, expected in runs:
        report = os.path.join(args.out_dir, "reach_%s.rpt" % ("table" if clusters == args.clusters else "unplanned"))
        result = subprocess.run([sys.executable, CHECK, layout, args.kinds, clusters, report] + bounds,
                                capture_output=True, text=True)
        if result.returncode == 0:
            fail("%s: the reach check passed on the layout without cluster %s" % (title, args.cluster))
        if result.returncode != 1 or not os.path.exists(report):
            fail("%s: the check did not run (exit %d): %s" % (title, result.returncode, result.stderr.strip()[-300:]))
        with open(report) as handle:
            misses = [line.strip() for line in handle if line.startswith("  ") and expected in line]
        if not misses:
            fail("%s: the check failed without the expected miss '%s'" % (title, expected))
        print("case cluster_removed (%s): caught, %s" % (title, misses[0][:150]))
    print("case cluster_removed: %d cells and %d connections of cluster %s taken out" % (removed_cells, removed_pins, args.cluster))


if __name__ == "__main__":
    main()
