# Sum of build/pnr/olearia_warp.final.def from the clean-checkout make signoff of commit 833f769 (release 1.1)
2cf16ef3ddf19babf6deb3bae11e8819  olearia_warp.final.def
