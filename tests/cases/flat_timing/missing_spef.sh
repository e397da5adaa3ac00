# fault input missing: a tile run whose parasitics were never written
set -eu
top=$1
tile=$2
out=$3

mkdir -p $out/tile/layout
ln -sfn $(realpath $top) $out/cluster
ln -sfn $(realpath $tile/layout/final.v) $out/tile/layout/final.v
