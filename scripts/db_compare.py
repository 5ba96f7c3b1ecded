# ============================================================================
# db_compare.py : compare two databases cell by cell and wire by wire
# ============================================================================
# Run with OpenROAD's Python:
#   openroad -python -no_init -exit scripts/db_compare.py -- A.odb B.odb [REPORT]
#
# Two builds of one commit repeat when their databases are the same. The
# files are compared byte for byte first. Where they differ, both are
# written as DEF and compared statement by statement: components (master,
# place, orientation, status), pins, special nets, and each net's
# connections and its routing apart. The report names how many of each
# differ and the first of them, and the exit status is 0 for the same
# layout, 1 for a different one and 2 where a database cannot be read.
import hashlib
import os
import re
import sys
import tempfile

import odb

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "ROWS")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def write_def(path, out):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    block = chip.getBlock()
    if not odb.write_def(block, out):
        raise RuntimeError(f"write_def of {path} failed")
    counts = (len(block.getInsts()), len(block.getNets()))
    odb.dbDatabase.destroy(db)
    return counts


def def_statements(path):
    """Statements of each section by name, and the header lines."""
    sections = {name: {} for name in SECTIONS}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            word = text.split(" ", 1)[0] if text else ""
            if current is None:
                if word in SECTIONS:
                    current = word
                    statement = []
                elif word == "ROW":
                    name = text.split()[1]
                    sections["ROWS"][name] = text
                elif text and word not in ("#",):
                    header.append(text)
                continue
            if word == "END" and text.split()[1:2] == [current]:
                current = None
                continue
            if text.startswith("- ") and not statement:
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and text.endswith(";"):
                body = " ".join(statement)
                name = body.split()[1]
                sections[current][name] = body
                statement = []
    return header, sections


CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def split_net(body):
    """A net's connections and its routing."""
    cut = body.find(" + ")
    if cut < 0:
        return body, ""
    return body[:cut], body[cut:]


def connection_set(head):
    return sorted(CONNECTION.findall(head))


def compare(a_path, b_path, out):
    same_bytes = file_hash(a_path) == file_hash(b_path)
    out.write(f"database A: {a_path}\ndatabase B: {b_path}\n")
    out.write(f"files: {'identical' if same_bytes else 'differ'} byte for byte\n")
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        a_def = os.path.join(folder, "a.def")
        b_def = os.path.join(folder, "b.def")
        a_counts = write_def(a_path, a_def)
        b_counts = write_def(b_path, b_def)
        out.write(f"cells and nets: A {a_counts[0]} / {a_counts[1]}, B {b_counts[0]} / {b_counts[1]}\n")
        a_header, a_sections = def_statements(a_def)
        b_header, b_sections = def_statements(b_def)
    differences = 0
    if a_header != b_header:
        differences += 1
        out.write("header: differs\n")
    for name in SECTIONS:
        a_items = a_sections[name]
        b_items = b_sections[name]
        only_a = sorted(set(a_items) - set(b_items))
        only_b = sorted(set(b_items) - set(a_items))
        common = sorted(set(a_items) & set(b_items))
        if name in ("NETS", "SPECIALNETS"):
            # A net's connections are compared as a set: their order in the
            # DEF follows the objects' ids, which say nothing of the layout.
            connections = [n for n in common
                           if connection_set(split_net(a_items[n])[0]) != connection_set(split_net(b_items[n])[0])]
            routing = [n for n in common if n not in set(connections)
                       and split_net(a_items[n])[1] != split_net(b_items[n])[1]]
            order = [n for n in common if n not in set(connections) and n not in set(routing)
                     and a_items[n] != b_items[n]]
            changed = connections + routing
            detail = (f", {len(connections)} in connections, {len(routing)} in routing only;"
                      f" {len(order)} list the same connections in another order")
        else:
            changed = [n for n in common if a_items[n] != b_items[n]]
            detail = ""
        count = len(only_a) + len(only_b) + len(changed)
        differences += count
        out.write(f"{name}: {len(a_items)} in A, {len(b_items)} in B; {len(only_a)} only in A, "
                  f"{len(only_b)} only in B, {len(changed)} differ{detail}\n")
        for item in only_a[:5]:
            out.write(f"  only in A: {item}\n")
        for item in only_b[:5]:
            out.write(f"  only in B: {item}\n")
        for item in changed[:5]:
            out.write(f"  differs: {item}\n    A: {a_items[item][:300]}\n    B: {b_items[item][:300]}\n")
    verdict = "same layout" if differences == 0 else f"different layout ({differences} differences)"
    out.write(f"result: {verdict}\n")
    return 0 if differences == 0 else 1


def main(argv):
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    else:
        argv = argv[1:]
    if len(argv) not in (2, 3):
        sys.stderr.write("usage: db_compare.py -- A.odb B.odb [REPORT]\n")
        return 2
    for path in argv[:2]:
        if not os.path.isfile(path):
            sys.stderr.write(f"db_compare.py: no database {path}\n")
            return 2
    if len(argv) == 3:
        with open(argv[2], "w") as out:
            status = compare(argv[0], argv[1], out)
        with open(argv[2]) as report:
            sys.stdout.write(report.read())
    else:
        status = compare(argv[0], argv[1], sys.stdout)
    return status


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception as error:  # a database that cannot be read is no match
        sys.stderr.write(f"db_compare.py: {error}\n")
        status = 2
    sys.stdout.flush()
    os._exit(status)
