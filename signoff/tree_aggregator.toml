# Each revision (base, eco_a, eco_b) adds its sources, files and own items in signoff/$variant.toml:
#   signoff run signoff/tree_aggregator.toml -D variant=eco_a
include = [
    "signoff/tree_aggregator.limits.toml", "signoff/feed_points.toml", "signoff/common.toml", "signoff/$variant.toml",
]
name = "tree_aggregator-$variant"
patience = 3

[vars]
variant = "base"
