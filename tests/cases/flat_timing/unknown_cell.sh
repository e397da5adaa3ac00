# fault unlinked: one buffer of the top's netlist renamed to a cell that no library holds
set -eu
top=$1
tile=$2
out=$3

mkdir -p $out/cluster/layout
ln -sfn $(realpath $tile) $out/tile
ln -sfn $(realpath $top/parasitics) $out/cluster/parasitics
sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_X /' $top/layout/final.v > $out/cluster/layout/final.v
grep -q '^ BUFx2_ASAP7_75t_X ' $out/cluster/layout/final.v
