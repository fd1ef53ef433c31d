#!/bin/sh
# ==============================================================================
# same_database.sh
# Two databases of one stage must be equal byte for byte
# ==============================================================================
# Usage: same_database.sh A.odb B.odb [A.log B.log]
# Prints both digests; when they differ, the first lines in which the stage
# logs part, and exits 1. A missing database fails.

[ $# -eq 2 ] || [ $# -eq 4 ] || { echo "usage: same_database.sh A.odb B.odb [A.log B.log]" >&2; exit 2; }
for db in "$1" "$2"; do
    [ -s "$db" ] || { echo "FAIL missing database $db"; exit 1; }
done
a=$(sha256sum < "$1" | cut -d' ' -f1)
b=$(sha256sum < "$2" | cut -d' ' -f1)
echo "$a  $1"
echo "$b  $2"
if [ "$a" = "$b" ]; then
    echo "PASS databases equal"
    exit 0
fi
echo "FAIL databases differ"
if [ $# -eq 4 ]; then
    echo "first lines in which the logs part:"
    diff "$3" "$4" | head -n 20
fi
exit 1
