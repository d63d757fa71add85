#!/usr/bin/env python3
# Revision vector comparison

import argparse
import pathlib
import re
import sys

NAME = re.compile(r"^(?P<run>.+?)(?:_rev(?P<revision>\d+))?_(?P<kind>stream|expect)\.hex$")
KINDS = ("stream", "expect")
READ = 0x03
STREAM_DIGITS = 48
EXPECT_DIGITS = 22
REVISION_FIELD = 0xF0


def is_ident(address):
    """IDENT is register word 0; the two low address bits are ignored."""
    return address & 0xFFFC == 0


def parse_stream(text):
    """Records of a stream file as (cycle, kind, argument, data), or None for a comment."""
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("//"):
            records.append((None, line))
        elif re.fullmatch(f"[0-9a-fA-F]{{{STREAM_DIGITS}}}", line):
            records.append(((int(line[0:8], 16), int(line[8:10], 16), int(line[10:16], 16), int(line[16:48], 16)),
                            line))
        else:
            raise ValueError(f"line {number} is not a stream record: {line!r}")
    return records


def check_expect(text):
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("//") and not re.fullmatch(f"[0-9a-fA-F]{{{EXPECT_DIGITS}}}", line):
            raise ValueError(f"line {number} is not an expected record: {line!r}")


def compare_streams(old_text, new_text, old_revision, new_revision):
    """Faults of the newer stream against the older, and the number of IDENT replies that differ."""
    old = parse_stream(old_text)
    new = parse_stream(new_text)
    faults = []
    changed = 0
    if len(old) != len(new):
        faults.append(f"{len(new)} lines against {len(old)}")
    for number, ((old_record, old_line), (new_record, new_line)) in enumerate(zip(old, new), 1):
        if old_record is None or new_record is None:
            if old_line != new_line:
                faults.append(f"line {number} differs: {old_line!r} against {new_line!r}")
            continue
        cycle, kind, argument, old_data = old_record
        ident_read = kind == READ and is_ident(argument & 0xFFFF)
        mask = (old_data >> 32) & 0xFFFFFFFF
        if ident_read and mask & REVISION_FIELD == REVISION_FIELD:
            for revision, data in ((old_revision, old_data), (new_revision, new_record[3])):
                if (data & REVISION_FIELD) >> 4 != revision:
                    faults.append(f"line {number}: the IDENT reply {data & 0xFFFFFFFF:08x} of revision {revision} "
                                  f"has revision field {(data & REVISION_FIELD) >> 4}")
        if old_line == new_line:
            continue
        if new_record[:3] != old_record[:3]:
            faults.append(f"line {number}: record {old_line} became {new_line}")
        elif not ident_read:
            faults.append(f"line {number}: a record other than an IDENT reply differs, {old_line} against {new_line}")
        elif (old_data ^ new_record[3]) & ~REVISION_FIELD:
            faults.append(f"line {number}: the IDENT reply differs outside bits 7:4, "
                          f"{old_data & 0xFFFFFFFF:08x} against {new_record[3] & 0xFFFFFFFF:08x}")
        else:
            changed += 1
    return faults, changed


def main():
    parser = argparse.ArgumentParser(description="Check that one revision's vectors differ from another's only in "
                                                 "the revision field of the IDENT replies.")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--old", type=int, default=2)
    parser.add_argument("--new", type=int, default=3)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.cases)
    if not folder.is_dir():
        sys.exit(f"revision vectors: no folder {folder}")

    # Group the files by run and revision
    runs = {}
    faults = []
    for path in sorted(folder.glob("*.hex")):
        match = NAME.match(path.name)
        if not match:
            faults.append(("files", f"{path.name} is not named as a run's stream or expected file"))
            continue
        revision = int(match["revision"]) if match["revision"] else None
        runs.setdefault(match["run"], {}).setdefault(revision, {})[match["kind"]] = path

    compared = 0
    changed = 0
    for run, revisions in sorted(runs.items()):
        run_faults = []
        for revision, files in sorted(revisions.items(), key=lambda item: -1 if item[0] is None else item[0]):
            for kind in KINDS:
                if kind not in files:
                    name = f"{run}_rev{revision}" if revision is not None else run
                    run_faults.append(f"{name}_{kind}.hex is missing")
        if None not in revisions:
            run_faults.append("there is no first revision's file, which the testbench falls back to")
        if arguments.old in revisions and arguments.new not in revisions:
            run_faults.append(f"revision {arguments.old} has files of its own and revision {arguments.new} has none, "
                              f"so revision {arguments.new} would take the first revision's")
        if run_faults:
            faults.extend((run, fault) for fault in run_faults)
            continue

        # Take the files that the testbench reads for each revision
        old_files = revisions.get(arguments.old, revisions[None])
        new_files = revisions.get(arguments.new, revisions[None])
        try:
            run_faults, run_changed = compare_streams(old_files["stream"].read_text(), new_files["stream"].read_text(),
                                                      arguments.old, arguments.new)
            for files in (old_files, new_files):
                check_expect(files["expect"].read_text())
        except ValueError as error:
            run_faults, run_changed = [str(error)], 0
        if old_files["expect"].read_text() != new_files["expect"].read_text():
            run_faults.append(f"{new_files['expect'].name} differs from {old_files['expect'].name}")
        compared += 1
        changed += run_changed
        faults.extend((run, fault) for fault in run_faults)
        if old_files is new_files:
            print(f"{run}: both revisions read {new_files['stream'].name}, {len(run_faults)} faults")
        else:
            state = f"{len(run_faults)} faults" if run_faults else f"{run_changed} IDENT replies differ"
            print(f"{run}: revision {arguments.new} reads {new_files['stream'].name} and revision {arguments.old} "
                  f"{old_files['stream'].name}, {state}")

    # Report
    if compared == 0:
        faults.append(("files", f"no run to compare in {folder}"))
    elif changed == 0 and not faults:
        faults.append(("files", "no IDENT reply differs, so the revision field is not tested"))
    for run, fault in faults:
        print(f"FAULT {run}: {fault}")
    print(f"revision vectors: {compared} runs compared, {changed} IDENT replies differ in bits 7:4, "
          f"{len(faults)} faults")
    if faults:
        print("REVISION VECTORS FAIL")
        sys.exit(1)
    print("REVISION VECTORS PASS")


if __name__ == "__main__":
    main()
