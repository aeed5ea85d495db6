#!/usr/bin/env bash
# Brunig-LCM package install
set -eu

# Install the Debian packages that the checks use
packages="make python3 rsync gcc rumur"
missing=""
for package in $packages; do
    if ! dpkg -s "$package" >/dev/null 2>&1; then
        missing="$missing $package"
    fi
done
if [ -n "$missing" ]; then
    echo "install:$missing"
    apt-get update -q
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q $missing
fi

# Check the machine's own tools
status=0
for tool in signoff openroad verilator; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "tool: $tool at $(command -v "$tool")"
    else
        echo "tool: $tool is missing"
        status=1
    fi
done
exit $status
