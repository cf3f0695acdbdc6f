.PHONY: ci

# the landing checks, with one closing line of counts
ci:
	scripts/ci.sh
