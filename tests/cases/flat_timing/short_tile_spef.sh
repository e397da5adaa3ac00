# fault have no parasitics: the tile's parasitics cut off after half of its nets, so every tile instance lacks the rest
set -eu
top=$1
tile=$2
out=$3

mkdir -p $out/tile/layout $out/tile/parasitics
ln -sfn $(realpath $top) $out/cluster
ln -sfn $(realpath $tile/layout/final.v) $out/tile/layout/final.v
for spef in $tile/parasitics/*.spef; do
  nets=$(grep -c '^\*D_NET' $spef)
  awk -v keep=$((nets / 2)) '/^\*D_NET/ { seen++ } seen > keep { exit } { print }' $spef \
    > $out/tile/parasitics/$(basename $spef)
done
