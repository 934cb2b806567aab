# Final revision of the vertex ranker: it reads every prompt field, so it needs no
# allowance beyond those of signoff/vertex_ranker.toml
