# The derivative's track queue, with the project's own simulation model: the kit's register-file models
# have other ports than their LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
