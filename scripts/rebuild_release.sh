#!/bin/sh
set -eu

usage="usage: scripts/rebuild_release.sh [--check] 1.1|1.2|1.3|1.4|1.4.1|1.5"
check_only=0
if [ "${1:-}" = --check ]; then
    check_only=1
    shift
fi
release=${1:?$usage}
if [ $# -ne 1 ]; then
    echo "$usage" >&2
    exit 2
fi
case $release in
    1.1) commit=ce283b3 ;;
    1.2) commit=4f2204f ;;
    1.3) commit=48cb186 ;;
    1.4) commit=3fdf1c3 ;;
    1.4.1) commit=4885f15 ;;
    1.5) commit=869125b ;;
    *) echo "rebuild_release.sh: no release $release" >&2; exit 2 ;;
esac

# the release run's sums, which name the commit that it ran on
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
sums=$top/runs/release_$(echo "$release" | tr . _).sha256
if [ ! -f "$sums" ]; then
    echo "rebuild_release.sh: no sums $sums" >&2
    exit 2
fi
total=$(grep -vc '^#' "$sums" || true)
if [ "${total:-0}" = 0 ]; then
    echo "rebuild_release.sh: no sums in $sums" >&2
    exit 2
fi
if ! head -n 1 "$sums" | grep -q " on commit $commit\$"; then
    echo "rebuild_release.sh: $sums was not written on commit $commit: $(head -n 1 "$sums")" >&2
    exit 2
fi
if ! git -C "$top" rev-parse --verify --quiet "$commit^{commit}" > /dev/null; then
    echo "rebuild_release.sh: no commit $commit in this repository" >&2
    exit 2
fi
if [ "$check_only" = 1 ]; then
    echo "rebuild_release.sh: release $release, commit $commit, $total sums in $sums"
    exit 0
fi
: "${FLOW_HOME:?rebuild_release.sh: FLOW_HOME must name the flow installation}"

# fresh worktree at the release commit
# A worktree left by an earlier run is removed with its build, so that
# every file is built again from the commit.
tree=$top/build/rebuild_$release
if [ -e "$tree" ]; then
    git -C "$top" worktree remove --force "$tree"
fi
git -C "$top" worktree add --force --detach "$tree" "$commit"

# The release runs built at 8 threads, so these builds do as well. Variables
# of a calling make are dropped because they would steer the builds.
build() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BLOCK -u DESIGN -u REVISION -u BUILD_DIR -u START_NETLIST -u ECO \
        make --no-print-directory -C "$tree" THREADS=8 "$@" || {
        echo "rebuild $release: make $* failed"
        exit 1
    }
}

# signed-off layouts of both revisions
build eco gds build/tern_cfl/7_eco.v
build REVISION=revb BUILD_DIR=build/tern_cfl_revb eco gds build/tern_cfl_revb/7_eco.v

# list_depth ECO layouts
if [ "$release" = 1.2 ]; then
    build ECO=list_depth BUILD_DIR=build/tern_cfl_list_depth eco-logic gds build/tern_cfl_list_depth/8_eco.v
    build ECO=list_depth REVISION=revb BUILD_DIR=build/tern_cfl_revb_list_depth \
        eco-logic gds build/tern_cfl_revb_list_depth/8_eco.v
fi

# credit_err ECO layouts on the 1.3 layouts, which are compared with the
# sums of release 1.3 on the way
case $release in
    1.4 | 1.4.1)
        (cd "$tree" && grep -v '^#' "$top/runs/release_1_3.sha256" | sha256sum -c -) || {
            echo "rebuild $release: the 1.3 layouts differ from release 1.3's sums"
            exit 1
        }
        build ECO=credit_err BUILD_DIR=build/tern_cfl_credit_err eco-spares gds build/tern_cfl_credit_err/8_eco.v
        build ECO=credit_err REVISION=revb BUILD_DIR=build/tern_cfl_revb_credit_err \
            eco-spares gds build/tern_cfl_revb_credit_err/8_eco.v
        ;;
esac

# comparison with the release run's sums
report=$(cd "$tree" && grep -v '^#' "$sums" | sha256sum -c - || true)
echo "$report"
equal=$(echo "$report" | grep -c ': OK$' || true)
if [ "$equal" -eq "$total" ]; then
    echo "rebuild $release: $equal of $total files equal"
    exit 0
fi
echo "rebuild $release: $((total - equal)) of $total files differ from $sums"
exit 1
