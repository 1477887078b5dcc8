#!/usr/bin/env bash
# ----------------------------------------------------------------------
# packages.sh    Distribution packages that the checks need
# ----------------------------------------------------------------------
#
# The flow's own tools are installed on the machine (README, Building);
# the packages below come from the distribution. With --check the script
# only names what is missing and exits 1; without it, it installs them.

set -euo pipefail

missing=""
/usr/bin/python3 -c "import pytest" 2>/dev/null || missing="$missing python3-pytest"
command -v make  >/dev/null || missing="$missing make"
command -v patch >/dev/null || missing="$missing patch"
command -v rsync >/dev/null || missing="$missing rsync"

if [ -z "$missing" ]; then
    echo "packages: none missing"
    exit 0
fi
if [ "${1:-}" = "--check" ]; then
    echo "packages: missing$missing (scripts/packages.sh installs them)" >&2
    exit 1
fi
apt-get update -qq
DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $missing
exec "$0" --check
