# ----------------------------------------------------------------------
# base_1_0.sha256    Digests of the release 1.0 final layout
# ----------------------------------------------------------------------
# Taken with sha256sum in build/ccal/flow/results/asap7/ccal/base after
# make signoff in a fresh clone at commit a3945e0 (release 1.0) with an
# empty build folder. A second clean build, at commit 2662a5e, whose
# layout inputs are the same, gave the same digests.
2f64f054f953377b2398c9c25c02870a81a54d4dabb2a09bc674333cd191528e  6_final.def
782d78dd8513ddf3bdabdd5f9f9fafe7dc0aeeaba69142c9064e1ffecc1d2575  6_final.v
