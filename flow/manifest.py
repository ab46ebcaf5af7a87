# Manifest of the hand-off set: every view with its size, SHA-256 and the commit of the tree that wrote it.
# Run as: python3 flow/manifest.py MANIFEST.csv STAMP_DIR FILE...
import csv
import hashlib
import os
import sys

manifest, stamps, files = sys.argv[1], sys.argv[2], sys.argv[3:]

rows = []
for name in files:
    # Each view's rule leaves the commit and the state of the tree beside its log when it writes the view.
    stamp = os.path.join(stamps, os.path.basename(name) + ".commit")
    if not os.path.exists(stamp):
        sys.exit(f"manifest: {name} has no record of the commit that wrote it ({stamp})")
    with open(stamp) as file:
        commit, tree = file.read().split()
    digest = hashlib.sha256()
    with open(name, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append([os.path.basename(name), os.path.getsize(name), digest.hexdigest(), commit, tree])

with open(manifest, "w", newline="") as file:
    table = csv.writer(file, lineterminator="\n")
    table.writerow(["file", "bytes", "sha256", "commit", "tree"])
    table.writerows(rows)
print(f"manifest: {len(rows)} files in {manifest}")
